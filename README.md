# pcie_rp_txn

`pcie_rp_txn` is the transaction and ordering block of one PCIe Gen5 x8 root
port, hardened flat in ASAP7 at 1.0 GHz. It checks the ECRC of every received
TLP, keeps its queues in 23 SEC-DED protected register-file macros, writes
posted data to memory in PCIe order over a 256-bit AXI4 manager with a write
tracker and fences, reads memory for inbound requests and returns the
completions on the transmit stream with ECRC, carries host MMIO from a 64-bit
AXI4 subordinate, and passes safety-island window writes to a mailbox port
only after their earlier writes have completed.

![Floorplan, units in colour](doc/images/floorplan_units.png)

The picture shows run 013's final database drawn by
`scripts/layout_image.tcl` with `LAYOUT_FLOORPLAN=1`, without signal wires
or the power grid. The 23 register files are the grey-green blocks in the
south and north rows, and each unit's registers are coloured as the legend
under the die names them. Pin markers take their layer's colour and are
labelled by group: `rx` and `tx` on the west edge, the AXI4 manager's write
and read channels on the east, scan, `s_axi`, clocks and `reg` on the north,
and `mbx` at the west end of the south edge. The routed block of run 013
with its wires is in `doc/images/routed.png`.

The block is not signed off. Run 013 (`make signoff NUM_CORES=8` in a clean
checkout of commit 521e54b with an empty `build/`, 3 hours 9 minutes) took
it to GDS and through the whole `signoff run`, which ended `SIGNOFF FAIL`:
setup -11.0 ps at the slow corner on 8 endpoints, hold -6.9 ps on the
`scan_in[2]` path, 31,267 router violations and 679 deck markers from a
detailed route stopped after its first iteration, and the `rtl`, `clocks`
and `electrical` items that `signoff/pending` lists with their figures.
Static IR drop (1.94%), the reset crossings, port skew and the scan shift
are met. Its `gatesim` failure came from the bench's power-up reset, which
commit 561d4e2 corrects (see "Verification"). The table below gives
each target of the specification against its measured figure and the run
that gave it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | -11.0 ps at SS, 8 endpoints, TNS -0.041 ns (extracted, unfinished route); +73.7 ps at TT, +114.6 ps at FF | run 013, commit 521e54b |
| Configuration clock | 200 MHz | met in every corner (part of the func mode's figures) | run 013 |
| Scan shift | 100 MHz, eight chains | eight chains of 3,362 or 3,363 flops, each ending on a `clk` flop; shift setup +3,142 ps at SS; the shift simulation passes through all eight chains of the final netlist (6,758 cycles) | run 013 |
| Hold | 10 ps uncertainty, every corner | -6.9 ps at SS, -0.07 ps at TT, -1.0 ps at FF, only on `scan_in[2]` to its chain's first flop (1 or 2 endpoints) | run 013 |
| Receive throughput | one beat a cycle, 100% | 100% (16 tracker entries, write responses within 125 cycles) | bench run `workload`, run 013 |
| Transmit throughput | one beat a cycle, 100% | 100% (read latency within 110 cycles); 53% at 250 cycles | bench runs `workload`, `read250`, run 013 |
| Posted latency | at most 11 cycles | 8 | bench run `latency`, run 013 |
| Mailbox latency | at most 7 cycles | 7, in DR-10's case | bench run `latency`, run 013 |
| Tracker entries | 16 to 48 | 16 | run 001 |
| Cells | about 50,000 (estimate) | 110,720 without buffers and ties (size check passed), 133,679 placed | run 013 |
| Outline | about 2.5:1, 50% starting utilization | core 338.202 x 135.27 um, die 342.522 x 139.59 um; 50.6% of the frozen RTL (datasheet, section 9.1) | RTL freeze |
| Utilization | | 58.8% of the core after routing (clock report) | run 013 |
| SLVT share | at most 35% of cells | 9.1% of 133,679 cells (`scripts/slvt_share.py`) | run 013 |
| Static IR drop | 3% per rail | VDD 1.94%, VSS 1.73% (estimate: typical-only register-file views) | run 013 |
| Signal layers | M1 to M7, pins on M4 to M7 | routed on M2 to M7, grid on M8 and M9 | run 013 |
| DRC and LVS | no class beyond a stock block's | 679 deck markers in 17 rules on 98 of 490 windows; 2,708 shorts | run 013 |
| Clock | skew at port registers, slew | port skew 39.5 ps at SS (limit 50); slew 87.8 ps at TT on 24 of 26,899 pins (limit 60) | run 013 |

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
| 8b81313 | `cpl_build` registers one control copy and the used 140 body bits of the outbound header and packs the rest after the register; `rx_parse` drives the address and payload selects from a copy of the four-dword format bit | run 013, `rtl` random: 17 inputs of `u_ohdr_q.g_bank[1]` differed in cycle 0, fed by constant and duplicate register bits that synthesis removed; run 013, setup at SS: -11.0 ps from `stage1_data[5]` (fanouts 33 and 19) to `hold_body` |

## Verification

The bench's twelve runs pass on the RTL and on the RTL as Yosys reads it
(run 013). Run 013's gatesim failed all 24 runs from the all-ones start,
because the power-up reset held `cfg_rst_n` across fewer than the two
`cfg_clk` edges that the interface specification's section 7 asks; with the
bench of commit 561d4e2, `signoff run --only bench,gatesim` on run 013's
synthesized and final netlists passes 16 of 16 and 24 of 24. The mutation
check passes with three survivors (93.3%, control 95.0%, run 013), and
coverage reaches 100% of the RTL's lines and 99.2% of its branches. The
four-state simulation finds no control output unknown after reset. The
`sram` run injects single and double-bit errors into every queue, the
outbound header queue included, and the case of an outbound entry with
every word bad.

## What is open

Every failing item of run 013 stands in `signoff/pending` with its figure,
and run 013's record gives the causes found so far.

- Detailed routing stops after iteration 0 (55 minutes and 45.7 GB of the
  machine's 47 on 8 threads), so the route is unfinished: 31,267 router
  violations (most on M2), 5,960 shorts, 679 deck markers and 2,708 LVS
  shorts. On the flow's stock `gcd` design, `detailed_route` on a partly
  routed database ran track assignment and iteration 0 again from the start,
  so the route is to be taken to convergence in one call. On 14 threads
  iteration 0 took 28 minutes instead of 47, with the same memory and the
  same violations (run 013's record). Global routing has no overflow (30.6%
  of resources).
- Setup at SS (-11.0 ps on 8 endpoints) lies in `rx_parse`, from the first
  stage's data to `hold_body`, as in run 010 (-39.7 ps); it was +0.1 ps at
  global route. Hold misses by up to 6.9 ps on `scan_in[2]`'s path to its
  chain's first flop. The ECO stage for the last violations waits for a
  converged route.
- `rtl`: the random runs find 17 inputs of `u_ohdr_q.g_bank[1]` (check bits
  of the outbound header queue's second word) that differ from the RTL in
  cycle 0; 4,398 of 85,276 compare points rest on those runs. The likely
  cause, read off the synthesized netlist and not confirmed, is the control
  bits of `cpl_build`'s `ohdr_write_data` that synthesis removed (constant
  or merged), while the RTL's registers start at random values.
- Clock slew (87.8 ps at TT on 24 pins) lies on `mmio`'s `tag_result`
  flops of five tags, whose leaf buffers stand about 50 um from them. Signal
  slew breaks 320 ps on 15 pins at SS (run 010: 135), on an INVx1 driving
  a 110 um net and a repair buffer with 79 loads.
- The tree's repair inserts 6,772 hold buffers (run 012: 3,313); the cause
  of the doubling is not traced.
- The cell count is 2.2 times the specification's estimate of 50,000
  (run 001 gives the causes); the `size` check passes. No function was cut.
- Three mutants survived the bench in run 013. Checks in the `mmio` and
  `latency` runs now catch two of them, shown on one-line copies of the RTL,
  and the datasheet's section 10 gives the reason for the third. The
  mutation check has not been run again.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs two lanes side
by side. One takes the flow through global placement and runs `signoff run
--early` and the floorplan check on that database. The other runs the
model's tests, the four-state simulation and the `signoff` lock, design,
bench, mutants and coverage checks. A failing part does not stop the others,
and `make ci` then fails. The lanes are estimated at 19 to 20 minutes from
the stage times of an earlier run (`make ci NUM_CORES=4` at commit 217c6de,
2,537 s with the flow through detailed placement); a full run of the
present structure is not yet recorded. Other targets are given in the
following table.

| Target | What it does |
|---|---|
| `make model` | Murphi ordering models with `rumur` (outside CI) |
| `make model-test` | Tests of the Python reference model |
| `make sim` | Lock, design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages |
| `make early`, `make check-floorplan` | Checks of the globally placed database |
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
the floorplan, the bus plan, the integration notes for the chip, the
ordering models, the reference model and the design review table. `runs/` holds the table of flow runs and a record of
each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
`rumur` (Debian package).
