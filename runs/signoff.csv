name,figure,value
pcie_rp_txn,bench_mailbox_latency_cycles,7
pcie_rp_txn,bench_posted_latency_cycles,8
pcie_rp_txn,bench_rx_throughput_pct,100
pcie_rp_txn,bench_tx_throughput_250_pct,53.1
pcie_rp_txn,bench_tx_throughput_pct,100
pcie_rp_txn,cell_area_um2,21385.3
pcie_rp_txn,core_area_um2,45748.6
pcie_rp_txn,die_area_um2,47812.6
pcie_rp_txn,die_aspect,2.45377
pcie_rp_txn,excepted_endpoints,292
pcie_rp_txn,exceptions,13
pcie_rp_txn,hold_slack_ns,0.00262
pcie_rp_txn,max_delays_ns,6
pcie_rp_txn,period_ns,1
pcie_rp_txn,power_mw,241.767
pcie_rp_txn,setup_slack_ns,0.019124
pcie_rp_txn,synth_cells,122091
pcie_rp_txn,timed_endpoints,142133
pcie_rp_txn,wire_length_um,1.12328e+06
