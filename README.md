# pcie_rp_txn

`pcie_rp_txn` is the transaction and ordering block of one PCIe Gen5 x8 root
port, hardened flat in ASAP7 at 1.0 GHz. It checks the ECRC of every received
TLP, keeps its queues in 23 SEC-DED protected register-file macros, writes
posted data to memory in PCIe order over a 256-bit AXI4 manager with a write
tracker and fences, reads memory for inbound requests and returns the
completions on the transmit stream with ECRC, carries host MMIO from a 64-bit
AXI4 subordinate, and passes safety-island window writes to a mailbox port
only after their earlier writes have completed.

![Routed block, units in colour](doc/images/routed.png)

The picture shows run 009's final database (`scripts/layout_image.tcl` with
`LAYOUT_ROUTING=1`): registers coloured by unit (receive path green,
transmit path yellow, ordering units and AXI ports in the east cyan, magenta
and red, `mmio` and the register file in the north centre, mailbox port
blue) under the signal wires of M2 to M7 and the grid's straps. The white
outlines are the 23 macros, in rows along the south and north edges. The
placed block of run 006 is in `doc/images/placed.png`.

The block is not signed off. Run 009 (commit 4165fd7, with stages up to
global route kept from run 008, a clean checkout of 3ae9fcd) took it to GDS
and through the whole `signoff run`, which ended `SIGNOFF FAIL`: setup
-48.1 ps at the slow corner, hold -9.4 ps on one scan input, 62,065 router
violations and 4,905 deck markers from a detailed route stopped after its
first iteration, IR drop 6.98% against 3%, and the `rtl`, `structure`,
`crossings`, `clocks` and `electrical` items that `signoff/pending` lists
with their figures. The table below gives each target of the specification
against its measured figure and the run that gave it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | -48.1 ps at SS, 244 endpoints, TNS -2.46 ns (extracted, dirty route); +111.2 ps at TT, +175.3 ps at FF | run 009, commit 4165fd7 |
| Configuration clock | 200 MHz | met in every corner (part of the func mode's figures) | run 009 |
| Scan shift | 100 MHz, eight chains | eight chains of 3,369 or 3,370 flops; shift setup +3,154 ps at SS; shift simulation passes through all eight chains of the final netlist (6,772 cycles) | run 009, script at a28f2cf |
| Hold | 10 ps uncertainty, fast corner | +0.2 ps at FF; -9.4 ps at SS and -2.6 ps at TT on `scan_in[3]` alone | run 009 |
| Receive throughput | one beat a cycle, 100% | 100% (16 tracker entries, write responses within 125 cycles) | bench run `workload`, run 009 |
| Transmit throughput | one beat a cycle, 100% | 100% (read latency within 110 cycles); 53% at 250 cycles | bench runs `workload`, `read250`, run 009 |
| Posted latency | at most 11 cycles | 8 | bench run `latency`, run 009 |
| Mailbox latency | at most 7 cycles | 7, in DR-10's case | bench run `latency`, run 009 |
| Tracker entries | 16 to 48 | 16 | run 001 |
| Cells | about 50,000 (estimate) | 120,597 after synthesis (size check passed), 136,288 placed | run 009 |
| Outline | about 2.5:1, 50% starting utilization | core 338.202 x 135.27 um, die 342.522 x 139.59 um; 50.6% of the frozen RTL (datasheet, section 9.1) | RTL freeze, run 009 |
| Utilization | | 59.4% of the core after routing (clock report) | run 009 |
| SLVT share | at most 35% of cells | 6.4% of 136,288 cells (`scripts/slvt_share.py`) | run 009 |
| Static IR drop | 3% per rail | VDD 6.98%, VSS 5.52% (estimate: typical-only register-file views) | run 009 |
| Signal layers | M1 to M7, pins on M4 to M7 | routed on M2 to M7, grid on M8 and M9 | run 009 |
| DRC and LVS | no class beyond a stock block's | 4,905 deck markers in 25 rules on 98 of 490 windows; 2,658 shorts | run 009 |
| Clock | skew at port registers | 51.6 ps at 5 of 2,670 port registers (limit 50); slew 137.6 ps at TT (limit 60) | run 009 |

## RTL freeze

The RTL is frozen at commit f56af4d. A later RTL change needs a reason from a
report, a review or a failing test, and the run records name it. The
datasheet's section 9.1 derives the outline from the frozen RTL's synthesis
(17,246 um2 of standard cells, 5,899 um2 of macro outlines): 50% starting
utilization at 2.5:1 gives a core of 340.20 x 136.08 um and a die of
344.52 x 140.40 um (48,371 um2). The block keeps its core of 338.202 x
135.27 um (die 342.522 x 139.59 um, 47,813 um2), on which the frozen RTL
starts at 50.6%.

The RTL changes made since the freeze, each with the report that called for
it, are given in the following table.

| Commit | Change | Reason |
|---|---|---|
| d832ff5 | `reset_sync` joins only its second stage to the pin | run 009, `crossings` reset/rst_n: the first stage fed logic besides the second stage |
| 0c0d1d0 | `mmio`'s request queue carries the body and the read flag; the header is packed as it leaves | run 009, `rtl`: the constant kind bit of the header copies left `skid_data[55]` and `[112]` without a partner, and six write data bits of the outbound header queue differed |
| 87c3b60 | `tx_build` sets TD at the fill instead of holding it in the context | run 009, `rtl`: `slot_data[23]` of all 16 transmit buffers differed |
| ec20254, 741ab43 | `tx_build` and `rx_parse` hold lanes 1 to 7 of the previous beat, not lane 0, which is never selected | run 009, `rtl`: `previous_data[3]` and `[20]` had no partner; the same check on the synthesized netlist found `rx_parse`'s lane 0 |
| 3a110da | `reg_file` tests its word mask by a shift | run 009, `rtl`: synthesis made a ROM of the mask and moved `held_index`'s flop into it (`_208492_`) |
| 20db2dc | `reset_sync`'s output is its second stage alone; the ports are still forced idle by the pin | run 010, `crossings` reset/rst_n: the pin reached every register that the reset clears |

## Verification

The bench's twelve runs pass on the RTL and on the RTL as Yosys reads it.
The mutation check passes with four survivors, and coverage reaches 99.9% of
the RTL's lines and 99.0% of its branches (commit 938bc33). The four-state
simulation finds no control output unknown after reset.

## What is open

Every failing item of run 009 stands in `signoff/pending` with its figure,
and run 009's record gives the causes found so far.

- Detailed routing does not converge within a working day on 8 threads:
  iteration 0 alone takes 55 minutes and 45 GB of the machine's 47 (run
  008), so run 009 stops after it. The trunk rule of double width and
  spacing (753 nets) is in every Rect Only marker that the router lists
  and breaks the kit's `W.3` width rules by construction; it must become a
  spacing-only rule.
- Setup at SS (-48.1 ps) lies on bus B12 from `u_cdata_q` to `tx_build`;
  hold (-9.4 ps) on `scan_in[3]`, which has no port buffer.
- Static IR drop (6.98% and 5.52% against 3%) is worst at the register
  files, which draw three quarters of the power.
- `rtl`: 24 registers and 6 macro inputs differ from the RTL; `crossings`:
  the reset synchronizer's first stage drives logic besides its second
  stage, and chain 3 ends on a `cfg_clk` register. None of these has been
  traced yet. The `structure` items of run 009 (38 constant outputs and 16
  unread inputs, fixed fields and unused flags of the AXI4 and register
  ports) are now listed with their reasons, and the check passes on run
  009's database.
- The ECO stage for the last violations waits for a converged route.
- The cell count is 2.4 times the specification's estimate of 50,000
  (run 001 gives the causes); the `size` check passes. No function was cut.
- Four mutants survive the bench (listed in the datasheet's section 10).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the four-state simulation, the `signoff` lock, design, bench, mutants
and coverage checks, the flow through detailed placement, `signoff run
--early` on the placed database and the floorplan check. A run of `.ci/run`
in a fresh clone with an empty HOME took 2,448 s
(41 minutes) on this machine at commit 1971250, with other jobs sharing the
cores; the flow through placement is most of it, and the coverage check
added after it takes about 3 minutes more. Other targets are given in the following table.

| Target | What it does |
|---|---|
| `make model` | Murphi ordering models with `rumur` (outside CI) |
| `make model-test` | Tests of the Python reference model |
| `make sim` | Lock, design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages |
| `make early`, `make check-floorplan` | Checks of the placed database |
| `make check-slvt DB=`, `make check-clock DB= SPEF=`, `make check-buses DB= SPEF=` | Own checks of a database: SLVT share, clock insertion and utilization, bus routed lengths and slack |
| `make signoff` | The whole sign-off run |

`scripts/bench_tracker32.sh` runs the workload with 32 tracker entries and
250-cycle write responses, which the sign-off bench cannot do because it may
not override parameters.

`build/` is a link to a folder under `/var/cache` on the development
machine; in a fresh clone it is an ordinary folder. Each flow stage is keyed
by a hash of its input files, the tool versions, the thread count and the
previous stage's key (`flow/reuse.sh`). A stage whose key matches is kept,
so a fresh checkout over a kept `build/` redoes only the stages whose inputs
changed in content. Runs repeat exactly only at the same `NUM_CORES`.

## Documents

The specification is in `doc/`: the datasheet, the interface specification,
the floorplan, the bus plan, the ordering models, the reference model and the
design review table. `runs/` holds the table of flow runs and a record of
each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
`rumur` (Debian package).
