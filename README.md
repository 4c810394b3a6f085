# pcie_rp_txn

`pcie_rp_txn` is the transaction and ordering block of one PCIe Gen5 x8 root
port: ECRC check and generation, SEC-DED protected queues in 23 register-file
macros, PCIe ordering with a write tracker and fences, a 256-bit AXI4 manager
toward the memory NoC, a 64-bit AXI4 subordinate for host MMIO, a mailbox port
to the safety island and a register port on its own clock. It is hardened
flat in ASAP7 at 1.0 GHz.

The block is not signed off. The state of each target is in the table below.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | open | |
| Configuration clock | 200 MHz | open | |
| Scan shift | 100 MHz | open | |
| Receive throughput | 100% | open | |
| Transmit throughput | 100% | open | |
| Posted latency | at most 11 cycles | open | |
| Mailbox latency | at most 7 cycles | open | |
| SLVT share | at most 35% of cells | open | |
| Static IR drop | 3% per rail | open | |
| Cells | about 50,000 | open | |
| Outline | 2.5:1, 50% starting utilization | open | |

## Use

The test command is `make ci`, which `.ci/run` calls. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi ordering models (outside CI) |
| `make model-test` | Tests of the Python reference model |
| `make sim` | Lock, design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages |
| `make signoff` | The whole sign-off run |

`build/` is a link to a folder under `/var/cache` on the development
machine; in a fresh clone it is an ordinary folder.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and `rumur` (Debian package).
