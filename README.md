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

The picture shows run 010's final database (`scripts/layout_image.tcl` with
`LAYOUT_ROUTING=1`): registers coloured by unit (receive path green,
transmit path yellow, ordering units and AXI ports in the east cyan, magenta
and red, `mmio` and the register file in the north centre, mailbox port
blue) under the signal wires of M2 to M7 and the grid's straps. The white
outlines are the 23 macros, in rows along the south and north edges. The
placed block of run 006 is in `doc/images/placed.png`.

The block is not signed off. Run 010 (`make signoff NUM_CORES=8` in a clean
checkout of commit d832ff5 with an empty `build/`) took it to GDS and
through the whole `signoff run`, which ended `SIGNOFF FAIL`: setup -39.7 ps
at the slow corner on 40 endpoints, 32,828 router violations and 570 deck
markers from a detailed route stopped after its first iteration, IR drop
6.92% against 3%, and the `rtl`, `crossings`, `clocks` and `electrical`
items that `signoff/pending` lists with their figures. Hold, port skew and
the scan shift are met. The table below gives each target of the
specification against its measured figure and the run that gave it. Later
commits carry fixes for most of these items (see "What is open"); their
figures come from run 010 until a run measures them.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | -39.7 ps at SS, 40 endpoints, TNS -0.608 ns (extracted, unfinished route); +120.3 ps at TT, +165.1 ps at FF | run 010, commit d832ff5 |
| Configuration clock | 200 MHz | met in every corner (part of the func mode's figures) | run 010 |
| Scan shift | 100 MHz, eight chains | eight chains of 3,366 or 3,367 flops, each ending on a `clk` flop; shift setup +4,870 ps at SS; the shift simulation passes through all eight chains of the final netlist (6,766 cycles) | run 010 |
| Hold | 10 ps uncertainty, every corner | met: +18.6 ps at SS, +11.9 ps at TT, +0.6 ps at FF | run 010 |
| Receive throughput | one beat a cycle, 100% | 100% (16 tracker entries, write responses within 125 cycles) | bench run `workload`, run 010 |
| Transmit throughput | one beat a cycle, 100% | 100% (read latency within 110 cycles); 53% at 250 cycles | bench runs `workload`, `read250`, run 010 |
| Posted latency | at most 11 cycles | 8 | bench run `latency`, run 010 |
| Mailbox latency | at most 7 cycles | 7, in DR-10's case | bench run `latency`, run 010 |
| Tracker entries | 16 to 48 | 16 | run 001 |
| Cells | about 50,000 (estimate) | 111,120 without buffers and ties (size check passed), 135,744 placed | run 010 |
| Outline | about 2.5:1, 50% starting utilization | core 338.202 x 135.27 um, die 342.522 x 139.59 um; 50.6% of the frozen RTL (datasheet, section 9.1) | RTL freeze |
| Utilization | | 59.3% of the core after routing (clock report) | run 010 |
| SLVT share | at most 35% of cells | 9.0% of 135,744 cells (`scripts/slvt_share.py`) | run 010 |
| Static IR drop | 3% per rail | VDD 6.92%, VSS 5.53% (estimate: typical-only register-file views) | run 010 |
| Signal layers | M1 to M7, pins on M4 to M7 | routed on M2 to M7, grid on M8 and M9 | run 010 |
| DRC and LVS | no class beyond a stock block's | 570 deck markers in 14 rules on 98 of 490 windows; 2,851 shorts | run 010 |
| Clock | skew at port registers, slew | port skew 38.7 ps at SS (limit 50); slew 135.3 ps at TT on 62 of 26,932 pins (limit 60) | run 010 |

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
| d748439 | the AXI manager ports take their handshakes from the ungated valid and ready | `crossings` reset/rst_n on the synthesized netlist of 8ed2a7e: `rst_n` reached `u_axi_read_port.address_skid_valid` and 945 more registers through the gated outputs |
| 4849811 | each port is enabled by its pin and the domain's synchronized reset together | a pin pulse of two edges ended before the logic was cleared, so an AXI handshake could pass at the third edge |
| 6fa3f1b | `tx_build` stops the outbound queue and sets `STATUS.FATAL` on an entry with both control copies bad | bench run `sram`, new case: the entry was dropped, the completions behind it sent and only `HDR_DROP` set, against the datasheet's section 4.3 |

## Verification

The bench's twelve runs pass on the RTL and on the RTL as Yosys reads it,
and gatesim's 24 runs on the synthesized and the final netlist (run 010).
The mutation check passes with three survivors (at 6fa3f1b; four in run
010), and coverage reaches 99.9% of
the RTL's lines and 99.0% of its branches. The four-state simulation finds no
control output unknown after reset. The `sram` run injects single and
double-bit errors into every queue, the outbound header queue included, and
the case of an outbound entry with every word bad. Outside a full run, the
bench passes at commit 6fa3f1b.

## What is open

Every failing item of run 010 stands in `signoff/pending` with its figure,
and run 010's record gives the causes found so far. Commits after d832ff5
address most of them. Run 012 (commit 8ed2a7e), the first whole run with
some of them, was cut off during `signoff run` with its machine, and its
record gives the figures read before the stop: the next whole run measures
them.

- Detailed routing stops after iteration 0 (62 minutes and 45 GB of the
  machine's 47 on 8 threads), so the route is unfinished: 32,828 router
  violations, 6,136 shorts, 570 deck markers and 2,851 LVS shorts. The
  spacing-only trunk rule removed every Rect Only and `W.3` marker. Routing
  to convergence needs more iterations within the machine's memory.
- Setup at SS (-39.7 ps on 40 endpoints) lies in `rx_parse`, from the first
  stage's data to `hold_body`; it was +0.3 ps at global route. The ECO stage
  for the last violations waits for a converged route.
- Static IR drop (6.92% and 5.53% against 3%) is worst at the register
  files. The grid now has its own M5 straps over them and M7 and M8 at half
  the pitch; on run 009's database rebuilt with that grid, the drop read
  1.94% and 1.73% (OpenROAD's analysis with the sign-off's resistances and
  instance powers, not `signoff run`).
- `rtl` (24 registers and 6 macro inputs) and `crossings` reset/rst_n: the
  RTL changes in the table above remove the causes. The `rtl` check on the
  synthesized netlist of 741ab43 (then with `-nordff`) proved every paired
  register and left none without a partner, and was not run again after
  3a110da; the crossings check on the synthesized netlist of 4849811 passes
  reset/rst_n. Neither has been run on a final database since.
- Clock slew (135.3 ps at TT on 62 pins of `tx_build`'s gated branches) is
  not traced; signal slew (135 pins over 320 ps) gets a repair margin of 20%
  from 8ed2a7e, and each macro its own leaf buffer from 0b022f6.
- The cell count is 2.2 times the specification's estimate of 50,000
  (run 001 gives the causes); the `size` check passes. No function was cut.
- Three mutants survive the bench (mutants check at 6fa3f1b; run 010 had
  four, and a new case of `ordering` kills the fourth). The datasheet's
  section 10 gives the reason for each.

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
