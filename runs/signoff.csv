name,figure,value
pcie_rp_txn,bench_mailbox_latency_cycles,7
pcie_rp_txn,bench_posted_latency_cycles,8
pcie_rp_txn,bench_rx_throughput_pct,100
pcie_rp_txn,bench_tx_throughput_250_pct,53
pcie_rp_txn,bench_tx_throughput_pct,100
pcie_rp_txn,cell_area_um2,20978.3
pcie_rp_txn,core_area_um2,45748.6
pcie_rp_txn,die_area_um2,47812.6
pcie_rp_txn,die_aspect,2.45377
pcie_rp_txn,excepted_endpoints,4304
pcie_rp_txn,exceptions,12
pcie_rp_txn,hold_slack_ns,0.002016
pcie_rp_txn,max_delays_ns,16
pcie_rp_txn,period_ns,1
pcie_rp_txn,power_mw,240.036
pcie_rp_txn,setup_slack_ns,0.019462
pcie_rp_txn,synth_cells,119436
pcie_rp_txn,timed_endpoints,140048
pcie_rp_txn,wire_length_um,1.10678e+06
