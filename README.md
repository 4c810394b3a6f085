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

The picture shows run 027's final database, release 1.1's layout, drawn by
`scripts/layout_image.tcl` with `LAYOUT_FLOORPLAN=1`, without signal wires
or the power grid. The 23 register files are the grey-green blocks in the
south and north rows, and each unit's cells are coloured as the legend under
the die names them. Pin markers take their layer's colour and are labelled
by group: `rx` and `tx` on the west edge, the AXI4 manager's write and read
channels on the east, scan, `s_axi`, clocks and `reg` on the north, and
`mbx` at the west end of the south edge.

## Status

Release 1.1 is commit 0f5a0c0, built and signed off by run 028. Run 028 is
`make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release` in a clean checkout with
an empty `build/`, and it ended `SIGNOFF PASS pcie_rp_txn: 31 passed; not
applicable: frozen, antenna, levels`. The checkout was made at commit
93615ab, where `make route NUM_CORES=14` built the stages through detailed
routing, and was brought to commit 0f5a0c0 before `make signoff`. That kept
those stages by their keys, since no input of theirs differs between the two
commits, and built the final stage with the ECO stage's clock-slew repair.
With the release bars the sign-off runs every check, plants every fault of
`signoff/pcie_rp_txn.toml` (the four that need the routed database among
them), fails on an open item, and compares its figures with run 026's record
in `runs/signoff.csv`. Every own script passed on its final database, and
the chip-top route check passed on the LEF that the run built. The whole run
took 6 hours 12 minutes (flow 4 hours 14 minutes to the final database,
detailed routing 2 hours 47 minutes of it, views 12 minutes, sign-off 88
minutes, own scripts 13 minutes) on 14 threads. The commits that follow it
change only documents: run 028's record, the release marks in this README
and the datasheet, and the run's figures in the integration notes.

Release 1.1 adds to release 1.0 the window lock (`WIN_CTRL` bit 1, interface
specification section 6.5) and the repairs listed under RTL freeze below:
the receive table's decode and size check, one counter for each dropped TLP,
the floor of 16 on `CPL_TIMEOUT`, at most two table markers in the posted
header queue with `rx_ready` held at the pins while a further marker waits,
full receive rate for 256-byte writes at every start dword, and a mailbox
release one register shorter. The shift constraints hold `rst_n` and
`cfg_rst_n` at 1 by case analysis. Its layout was made anew from the
sources. Run 026 laid it out from an empty `build/` and routed it in one
call with no violation left, and its sign-off with `--record` wrote the
record. Run 027 added to the ECO stage the swap of a clock leaf driver to
its SLVT twin, which brought the clock-pin slew at TT from 61.2 ps to 59.7
ps against 60 ps. Run 028 rebuilt the same database, with the same
violations after each iteration of detailed routing and the same final DEF,
netlist and parasitics as run 027.

Release 1.0 is commit 847fb88, built and signed off by run 018 (`make signoff
NUM_CORES=14 SIGNOFF_FLAGS=--release` in a clean checkout, `SIGNOFF PASS
pcie_rp_txn: 31 passed; not applicable: frozen, antenna, levels`), after run
017 first ended `SIGNOFF PASS` and wrote its record.

Release 1.1 was first made as a functional ECO on release 1.0's final
database (runs 019 to 021), which never gave a clean route of the change.
The scripts of that stage (`flow/eco_*`, `scripts/eco_design.py`,
`scripts/eco_mutants.py`), its patches (`eco/`), its sign-off
configuration (`signoff/pcie_rp_txn_eco.toml`) and its abstracts
(`abstract/release_1.1/`) stay in the tree outside the build and CI. They
run at commit 98ccdcb, whose `make eco` and `make signoff` call them; the
new layout does not need them.

## Targets

The following table gives each target of the specification against its
figure in run 018, the release run of 1.0 (commit 847fb88), and in run 028,
the release run of 1.1 (commit 0f5a0c0). Run 028's figures are those of
`signoff run` on its final database, with extracted parasitics, and of the
own scripts.

| Target | Specification | Release 1.0, run 018 (commit 847fb88) | Release 1.1, run 028 (commit 0f5a0c0) |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +19.5 ps at SS, +112.4 ps at TT, +157.1 ps at FF (extracted parasitics, converged route) | setup +19.1 ps at SS, +121.7 ps at TT, +164.7 ps at FF (extracted parasitics, converged route, after the ECO stage's 102 SLVT swaps) |
| Configuration clock | 200 MHz | met in every corner (part of the func mode's figures) | met in every corner (part of the func mode's figures) |
| Scan shift | 100 MHz, eight chains | eight chains of 3,362 or 3,363 flops; shift setup +4,479 ps at SS with the two clocks timed as synchronous; the shift simulation passes through all eight chains of the final netlist | eight chains of 3,414 or 3,415 flops; shift setup +4,555 ps at SS; the shift simulation passes through all eight chains of the final netlist; `rst_n` and `cfg_rst_n` held at 1 in shift |
| Hold | 10 ps uncertainty, every corner | +22.4 ps at SS, +12.2 ps at TT, +2.0 ps at FF, both modes | +25.4 ps at SS, +12.8 ps at TT, +2.6 ps at FF, both modes |
| Receive throughput | one beat a cycle, 100% | 100% on aligned writes with 4-dword headers only (bench run `workload`); 94.7% with every other 64-dword write 4 bytes above a 32-byte boundary | 100% with 256-byte writes at every start dword and both header sizes (16 tracker entries, write responses within 125 cycles, bench run `workload`); 100% at 32 entries and 250 cycles (`scripts/bench_tracker32.sh` at commit a01810f) |
| Transmit throughput | one beat a cycle, 100% | 100% (read latency within 110 cycles); 53% at 250 cycles (bench runs `workload`, `read250`) | 100%; 53.1% at 250 cycles |
| Posted latency | at most 11 cycles, from the last beat of a posted TLP accepted to the first W beat of its burst accepted | 8 on each of five writes of 1 to 64 dwords (bench run `latency`) | 8 |
| Mailbox latency | at most 7 cycles, from the last awaited write response accepted to the message accepted | 8 in DR-10's case counted to the handshake (7 as counted then, to the edge after which `mbx_valid` is high), 4 with the message already waiting | 7 in DR-10's case and for a window write that waits for no response, 3 with the message already waiting (bench run `latency`) |
| Tracker entries | 16 to 48 | 16 | 16 |
| Cells | about 50,000 (estimate) | 110,351 without buffers and ties (`size` passes), 134,535 placed | 122,091 after synthesis (`size` passes), 138,544 placed |
| Outline | about 2.5:1, 50% starting utilization | core 338.202 x 135.27 um, die 342.522 x 139.59 um (47,813 um2, 2.45:1); 50.6% of the frozen RTL (datasheet, section 9.1) | unchanged; the new RTL starts at 51.0% |
| Utilization | | 59.1% of the core after routing | 60.0% of the core after routing |
| SLVT share | at most 35% of cells | 6.5% of 134,535 cells (`scripts/slvt_share.py`) | 4.6% of 138,544 cells (`scripts/slvt_share.py`) |
| Static IR drop | 3% per rail | 1.94% (13.6 mV) (estimate, because the register files have typical-only views) | 1.94% (13.6 mV) (estimate, as in run 018) |
| Power | | 240.0 mW in the workload (183.8 mW of it in the register files, an estimate) | 241.8 mW in the workload (183.8 mW of it in the register files, an estimate) |
| Signal layers | M1 to M7, pins on M4 to M7 | routed on M2 to M7, grid on M8 and M9 | routed on M2 to M7, grid on M8 and M9 |
| DRC and LVS | no class beyond a stock block's | `drc` passes the deck's 258 rules with no database shape missing from the GDS; `lvs` 0 shorts and 0 of 134,664 nets open | `drc` passes the deck's 258 rules with no database shape missing from the GDS; `lvs` 0 shorts and 0 of 138,473 nets open |
| Clock | port-register skew at most 50 ps, slew at most 60 ps at TT | port skew 27.3 ps at SS, slew 35.6 ps at TT | slew 59.7 ps at TT (0.29 ps under the limit, on the leaf of `u_mmio.g_tag[5]`'s tree after the ECO stage's swap of its driver); port skew 33.4 ps at SS |
| Global route | | 34.53% of resources, no overflow (M2 55.21%) | 35.02% of resources, no overflow (M2 54.08%) |
| Detailed routing | | converged in one call on 14 threads: 44,134, 4,408, 2,475, 50, 6, 6 and 0 violations over iterations 0 to 6, 2 h 25 min (2 h 12 min in run 017), router peak 47.8 GB | converged in one call on 14 threads: 46,683, 4,766, 2,766, 65, 24, 12, 12 and 0 violations over iterations 0 to 7, 2 h 40 min (2 h 7 min in run 026), router peak 47.7 GB |

## Closed and open

Closed, each at its cause (the records of runs 015 to 018 give the reports):

- Detailed routing converges in one call on 14 threads, and routing, deck
  and LVS are clean (runs 015, 017 and 018).
- Setup at SS, by the rx_parse format-bit copy (RTL), a 15 ps repair margin
  and the ECO stage on the routed database (60 cells swapped to SLVT, +19.5
  ps after it). The stage chooses its swaps in a second session, so the
  session that writes the DEF never extracts (run 016 lost wire shapes that
  way; runs 017 and 018 are clean).
- Hold, by a scan-in repair aimed past the port budget; clock slew, by leaf
  buffers moved to their loads; signal slew, by one design repair with the
  `scan_mode` case lifted and a 30% slew margin.
- The `rtl` random item, by registering only the used control copy of the
  outbound header.
- Shift timing of the two clocks as synchronous, the two arbitration and
  latency rules in the datasheet and the bench, the floorplan picture, and
  CI in two lanes.
- The hold-buffer count by class: repair's own count starts again part-way
  through its iterations, and the tree of runs 017 and 018 holds 7,073 hold
  buffers, the sum of its two counts. `post_cts.tcl` now counts them in the database.
- The timing views no longer count the inputs' driving cell into their arcs
  (design review, DR-31), and a chip top has routed to every signal pin of
  the LEF abstract (`make check-lef-route`, DR-33).
- The release run (run 018) and release 1.0.
- Clock-pin slew at TT in release 1.1's layout, by the ECO stage's swap of
  the offending leaf driver to its SLVT twin (run 027), and the release run
  of 1.1 (run 028).

Open:

- Clock-pin slew at TT keeps 0.29 ps of margin on the leaf of `u_mmio`'s
  tag 5 tree (59.71 ps against 60 ps, run 028). Neither the constraints nor
  the flow hold the tree to that limit, so a change to the tree or to the
  route near these flops must be judged at TT again.
- The bench checks the receive repairs and the table hold at 16 tracker
  entries. At 32 only the workload runs (`scripts/bench_tracker32.sh`), and
  ten of the twelve runs, the new cases among them, passed at 48 in a probe
  outside the sign-off (run 024's record, section 2) that is not part of
  CI.
- The random runs (`stress`) write the stream table only before their
  traffic, so no table write meets TLPs in flight or a waiting marker there.
  Only the directed case `table_hold` does, and it checks the hold at the
  pins up to the write response that frees the oldest marker's way, not to
  the marker's exit. Neither the Python model nor the Murphi models hold
  the bound of two markers or the hold at the pins.
- Detailed routing peaks at 47.8 GB, over the aim of 40 GB, and needs swap
  on a 47 GB machine (run 028 used up to 5.4 GB of swap). `make
  route` and `make finish` now stop at their start without 58 GB of memory
  and swap together (DR-43). The router keeps about 40 MB for each
  finished window until a quarter of the die is done (run 015's record,
  section 4.2), and no router setting changes it.
- Hold at FF is +2.6 ps (run 028), which leaves little room for the chip's
  own variation around the block.
- The cell count is 2.3 times the specification's estimate of 50,000
  (112,862 without buffers and ties in run 028; run 001 gives the causes);
  the `size` check passes. No function was cut.
- One mutant survives the bench, the lost reset of `tx_build`'s freed-space
  pulses (datasheet, section 10 gives why no sequence at the ports shows it).
- The LEF abstract obstructs M8 and M9 over the whole block, so no chip wire
  can pass over it.

## Hand-off views

`make handoff` builds the views for the chip top from the routed database in
`HANDOFF_DB` (default the flow's results) into `build/handoff/`, and `make
signoff` builds them before the sign-off run. The views are the GDS, the
netlist with scan chains, the SPEF of the slow, typical and fast corners
(one extraction, since ASAP7 has one set of rules), the `func` and `shift`
constraints resolved with `write_sdc`, a LEF abstract, and Liberty
abstracts at the slow and fast corners in `func` mode, each written in a
session of its own. The LEF and the two Liberty files are committed under
`abstract/`, and sign-off's `rebuilt` check holds them to the views just
built. They are labelled run 026 (`HANDOFF_RUN`) and were written from run
026's final database, release 1.1's layout; release 1.0's, from run 017,
are in the tree at commit 847fb88. The Liberty abstracts take every input undriven at a
transition of 30 ps, because write_timing_model would count the SDC's
driving cell into each arc and the chip times its own driver. `make
check-handoff` compares them with the block timed the same way: on run
017's views 124 port timing figures lay within 0.5 ps, and the LEF's 1,775
pins equalled the routed database (run 017's record, section 4). On run 026's
views it found the same: 124 figures within 0.5 ps and 1,775 pins equal
(`make check-handoff` on run 026's database). Run 028's `rebuilt` check
found the views built from its own database equal to them. `make check-lef-route` builds a chip
top around the LEF abstract with one net from each of its 1,773 signal pins
to the die edge, and routes it with OpenROAD on two threads: 0 violations,
every net connected, no wire over the block, in about a minute. It runs in
CI and in `make signoff`, and fails on a pin buried in the obstruction
(fault `abstract_pin_buried`). The integration notes (`doc/integration.rst`)
give what the chip must provide.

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
| 931c879 | `reg_file` holds the window and the stream table under `WIN_CTRL.LOCK` (release 1.1's patch, folded into the sources) | release 1.1's window lock, first made as an ECO (runs 019 to 021) |
| 7fc702f | `rx_parse` decodes the receive table exactly, drops a TLP whose size on the stream does not match its Length, counts each dropped TLP once, keeps at most two table markers in the posted header queue, and writes the last beat of a late write without a flush cycle | tests at the ports against the interface specification, sections 3.3 and 6.3, and the requirements' receive rate: UR completions for TLPs outside the table, mismatched TLPs acted on, poisoned drops counted twice, a table marker written into a full queue, 94.7% on alternating unaligned writes |
| 26ad353 | `mmio` floors `CPL_TIMEOUT` at 16 where the deadline uses it | interface specification, section 4.6: a value of 0 left a read unanswered for 16.7 million cycles |
| 7166bd3 | the mailbox release goes from the fence to `mbx_port`'s output register without the `mailbox_release` register | the mailbox latency counted to the handshake, as the posted latency is: 8 in DR-10's case against the bound of 7 |
| f11fdf5 | `rx_port` holds `rx_ready` low at the next TLP boundary at the pins while a table marker waits for room, and `rx_parse` takes the TLPs accepted before it ahead of the marker with the old table | tests at the ports against the interface specification, sections 4.2, 4.8 and 6.3: with two markers waiting, a TLP accepted before a table write was looked up in the new table behind the marker, and a later message passed its write |

## Verification

The bench's twelve runs pass on the RTL, on the RTL as Yosys reads it and on
the synthesized and final netlists from the all-ones, all-zeros and random
starts (run 018: bench 16 of 16, gatesim 24 of 24). The mutation check
passes with one survivor (96.7%, control 100.0%, run 018), and coverage
reaches 100% of the RTL's lines and 99.2% of its branches. The four-state
simulation finds no control output unknown after reset. The `sram` run
injects single and double-bit errors into every queue, the outbound header
queue included, and the case of an outbound entry with every word bad. Each
own script has a fault that makes it fail (`[[fault]]` entries of
`signoff/pcie_rp_txn.toml`); the four that need the routed database run only
in a release run, and run 018 planted all seven, each of which made its
script fail with the expected line. The ECO stage's hold guard was seen to
fail on a 400 ps margin (run 016's record). For release 1.1 the bench passes
its 16 runs on the current RTL and bench (`signoff run --only
lock,design,bench` at commit 677336b), with the new cases of the receive
table, the size check, the counters, the `CPL_TIMEOUT` floor, the table
markers, the unaligned write rate and the table hold. On release 1.0's RTL
with the window lock the receive cases failed, all but one timeout sub-case,
which either outcome passes, and on the RTL before the hold at the pins
(commit b7f9c6f) `table_hold` fails at 16 and 48 tracker entries (run 024's
record, section 2). Coverage of the current RTL reaches 100% of lines and
99.2% of branches (`signoff run --only coverage` at commit bacc107). The
mutation check passes at the same commit with the one known survivor (96.7%,
29 of 30 caught, control 100%). Run 028's sign-off, the release run, passed
the gate-level runs on its synthesized and final netlists (24 of 24), and
its bench, coverage and mutation figures equal those above (bench 16 of 16,
coverage 100% of lines and 99.2% of branches, mutants 96.7% with control
100%).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs two lanes side
by side. One takes the flow through global placement and runs `signoff run
--early` and the floorplan check on that database, then the chip-top route
check of the LEF abstract. The other runs the
model's tests, the four-state simulation and the `signoff` lock, design,
bench, mutants and coverage checks. A failing part does not stop the others,
and `make ci` then fails. `make ci NUM_CORES=8` took 1,341 s in a clean clone
with an empty `build/` (commit d72bee1), and 1,646 s at commit cfce926 with
the chip-top route check added, while a sign-off run on 7 cores ran beside
it. Other targets are given in the
following table.

| Target | What it does |
|---|---|
| `make model` | Murphi ordering models with `rumur` (outside CI) |
| `make model-test` | Tests of the Python reference model |
| `make sim` | Lock, design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | Flow stages |
| `make route-part` | Detailed routing to `ROUTE_PART_ITERATION` (default 1), kept for the route stage to go on from in a later session (`flow/route_resume.tcl`); run 025's record gives the trial on the kit's gcd, and the block has not been routed so |
| `make early`, `make check-floorplan` | Checks of the globally placed database |
| `make check-slvt DB=`, `make check-clock DB= SPEF=`, `make check-buses DB= SPEF=` | Own checks of a database: SLVT share, clock insertion and utilization, bus routed lengths and slack |
| `make handoff`, `make check-handoff` | Views for the chip top in `build/handoff/` from the routed database in `HANDOFF_DB` (default the flow's results), and their comparison with the block |
| `make check-lef-route` | A chip-top route to every signal pin of the LEF abstract (`LEF_ROUTE_ABSTRACT`, default the committed one) |
| `make signoff` | The block to GDS, its hand-off views, the chip-top route check of the new LEF, `signoff run` on `signoff/pcie_rp_txn.toml` and the own scripts on the final database, with each step's time in `build/stage_times.txt`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |

`scripts/bench_tracker32.sh` runs the workload with 32 tracker entries and
250-cycle write responses, which the sign-off bench cannot do because it may
not override parameters.

`build/` is a link to a folder under `/var/cache` on the development
machine; in a fresh clone it is an ordinary folder. Each flow stage is keyed
by a hash of its input files, the tool versions, the thread count and the
previous stage's key (`flow/reuse.sh`). A stage whose key matches is kept,
so a fresh checkout over a kept `build/` redoes only the stages whose inputs
changed in content. Each stage's key is written as the stage ends, so a run
stopped in a later stage keeps the ones before it. Runs repeat exactly only
at the same `NUM_CORES`.

## Documents

The specification is in `doc/`: the datasheet, the interface specification,
the floorplan, the bus plan, the integration notes for the chip, the
ordering models, the reference model and the design review table. `runs/`
holds the table of flow runs and a record of each run that decided
something.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, `patch`,
and `rumur` (Debian package).

`make signoff` needs 58 GB of memory and swap together. Detailed routing
peaked at 47.8 GB in the router and 52.7 GB on the whole machine (run 018),
and 58 GB adds 10% to that. On a machine of 47 GB, add a swap file of 16 GB
before the run (`fallocate -l 16G FILE; chmod 600 FILE; mkswap FILE; swapon
FILE`). `make route` and `make finish` check this before their first stage
and stop with that message when the machine has less (`flow/check_memory.sh`).
