# pcie_rp_txn

`pcie_rp_txn` is the transaction and ordering block of one PCIe Gen5 x8 root
port, hardened flat in ASAP7 at 1.0 GHz. It checks the ECRC of every received
TLP, keeps its queues in 23 SEC-DED protected register-file macros, writes
posted data to memory in PCIe order over a 256-bit AXI4 manager with a write
tracker and fences, reads memory for inbound requests and returns the
completions on the transmit stream with ECRC, carries host MMIO from a 64-bit
AXI4 subordinate, and passes safety-island window writes to a mailbox port
only after their earlier writes have completed.

![Placed block, units in colour](doc/images/placed.png)

The picture shows run 006 after placement (`scripts/layout_image.tcl`). The
registers are coloured by unit: the receive path green, the transmit path
yellow, the ordering units and AXI ports in the east cyan, magenta and red,
`mmio` and the register file in the north centre, and the mailbox port
blue. The white outlines are the 23 macros, in rows along the south and
north edges.

The block is not signed off. Run 007 (commit 5ce6f8f) took it through the
clock tree with setup and hold met on placement parasitics, and through
global routing without overflow; detailed routing, GDS and the whole
sign-off run are open. The table below gives each target of the specification against its
measured figure and the run that gave it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | +0.4 ps, TNS 0 after the tree and its repair (placement parasitics); global route without overflow (30.8%); routed timing open | run 007, commit 5ce6f8f |
| Configuration clock | 200 MHz | placed, met (2.09 ns of slack on the register port inputs) | run 002 |
| Scan shift | 100 MHz, eight chains | eight chains of 3,369 or 3,370 flops stitched; shift timing and simulation open | run 006 |
| Hold | 10 ps uncertainty, fast corner | +10.0 ps after the tree and its repair (placement parasitics, 2,092 hold buffers); routed hold open | run 007, commit 5ce6f8f |
| Receive throughput | one beat a cycle, 100% | 100% (16 tracker entries, write responses within 125 cycles) | bench run `workload` |
| Transmit throughput | one beat a cycle, 100% | 100% (read latency within 110 cycles); 53% at 250 cycles | bench runs `workload`, `read250` |
| Posted latency | at most 11 cycles | 8 | bench run `latency` |
| Mailbox latency | at most 7 cycles | 7, in DR-10's case | bench run `latency` |
| Tracker entries | 16 to 48 | 16 | run 001 |
| Cells | about 50,000 (estimate) | 120,620 after synthesis, 9,186 of them buffers and ties | run 006 |
| Outline | about 2.5:1, 50% starting utilization | core 338.202 x 135.27 um, 50.3% | run 003 |
| SLVT share | at most 35% of cells | 8.2% of the placed cells (`scripts/slvt_share.py`) | run 005 |
| Static IR drop | 3% per rail | open | |
| Signal layers | M1 to M7, pins on M4 to M7 | met in the placed database (floorplan check) | run 006 |

## RTL freeze

The RTL is frozen at commit f56af4d. A later RTL change needs a reason from a
report, a review or a failing test, and the run records name it. The
datasheet's section 9.1 derives the outline from the frozen RTL's synthesis
(17,246 um2 of standard cells, 5,899 um2 of macro outlines): 50% starting
utilization at 2.5:1 gives a core of 340.20 x 136.08 um and a die of
344.52 x 140.40 um (48,371 um2). The block keeps its core of 338.202 x
135.27 um (die 342.522 x 139.59 um, 47,813 um2), on which the frozen RTL
starts at 50.6%.

## Verification

The bench's twelve runs pass on the RTL and on the RTL as Yosys reads it.
The mutation check passes with four survivors, and coverage reaches 99.9% of
the RTL's lines and 99.0% of its branches (commit 938bc33). The four-state
simulation finds no control output unknown after reset.

## What is open

- Detailed routing, GDS and every layout, timing and deck check of
  `signoff`; the clock trees of runs 005 and 006 and the global route of
  run 005 (no overflow) are a first look.
- The cell count is 2.4 times the specification's estimate of 50,000
  (run 001 gives the causes). No function was cut to reduce it.
- The bus plan gives spans, stations and the track budget from the placement
  of run 006 (worst cut 53% of the free M4 and M6 tracks) and run 005's global
  route (no overflow); routed lengths and slack are open.
- Hold after the tree: run 006 closes setup after the tree (+0.9 ps) but
  leaves -99 ps of hold on scan-in pins after 15,184 hold buffers, because
  the chains are stitched by location across branches of the clock gates
  (run 006's record). Commit 5ce6f8f stitches each chain by clock branch
  (635 steps between clock nets instead of 14,975 on run 006's placement),
  hangs the register files' clock pins on the nearest free leaf of the
  register tree after the tree is built, and puts a double width and spacing
  rule on the trunks. Run 007, `make signoff` on that commit from a clean
  checkout, closed the tree at +0.4 ps of setup and +10.0 ps of hold with
  2,092 hold buffers and routed globally without overflow; it was stopped
  during repair at global route (run 007's record).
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
