.. Generated from run 017's final database by scripts/bus_routed.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb --spef build/flow/results/asap7/pcie_rp_txn/base/6_final.spef --threads 4 --run 017 --output doc/bus_routed.rst

Database build/flow/results/asap7/pcie_rp_txn/base/6_final.odb, with parasitics from build/flow/results/asap7/pcie_rp_txn/base/6_final.spef at the slow corner.

The buses above a third of the core width are planned in the following table by the rules of the bus plan, on this placement. Legs are the Manhattan lengths between the launch, station and capture centroids. The spacing is that of BUFx4_ASAP7_75t_L on the slower trunk layer, and the wire delay covers the whole span at that layer's delay per length.

===  =============  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========
Bus  From           To             Bits  Span (um)  Stations (bits, x)                     Legs (um)  Trunk  Legs on  Spacing (um)  Repeaters  Wire (ps)
===  =============  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========
B1   u_mbx_port     u_order_point  1     184        mailbox_departed_east (1, x 302)       145 / 38   M6     M5 M7    215           0          102
B2   u_rx_parse     u_rx_port      6     164        none                                   164        M6     M5 M7    215           0          91
B3   u_ohdr_q       u_reg_file     3     160        event_ecc_uncorrectable (3, x 202)     103 / 58   M4 M6  M5 M7    159           0          112
B4   u_read_issue   u_rx_port      1     154        read_nonposted_return_west (1, x 182)  102 / 51   M6     M5 M7    215           0          86
B5   u_order_point  u_reg_file     1     149        none                                   149        M6     M5 M7    215           0          83
B6   u_order_point  u_rx_port      1     145        order_posted_return_west (1, x 180)    138 / 6    M6     M5 M7    215           0          80
B7   u_ohdr_q       u_reg_file     3     141        event_ecc_corrected (3, x 212)         112 / 30   M4 M6  M5 M7    159           0          99
B8   u_cdata_q      u_ohdr_q       3     133        none                                   133        M4 M6  none     159           0          92
B9   u_rx_parse     u_phdr_q       156   133        none                                   133        M6     M5 M7    215           0          74
B10  u_rx_parse     u_cplhdr_q     150   131        none                                   131        M4 M6  M5 M7    159           0          92
B11  u_tx_build     u_cdata_q      28    129        none                                   129        M4 M6  none     159           0          90
B12  u_rx_parse     u_nphdr_q      150   121        none                                   121        M4 M6  none     159           0          85
B13  u_cdata_q      u_tx_build     1053  119        none                                   119        M4 M6  M5 M7    159           0          83
B14  u_tx_build     u_reg_file     1     116        none                                   116        M4 M6  M5 M7    159           0          81
===  =============  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========

The register banks that launch and capture each bus are listed in the following table, with their bit count and x centroid in um.

===  =================================================================================================  =========================================================================================================
Bus  Launch banks                                                                                       Capture banks
===  =================================================================================================  =========================================================================================================
B1   u_mbx_port.credit_posted_return (1, x 177)                                                         u_order_point.u_read_fences.count (224, x 321), u_order_point.u_read_fences.pointer (160, x 322), 13 more
B2   u_rx_parse.credit_completion_drop (1, x 180), u_rx_parse.credit_nonposted_drop (1, x 158), 4 more  u_rx_port.beat_data (256, x 11), u_rx_port.skid_data (256, x 4), 15 more
B3   u_ohdr_q.event_uncorrectable (3, x 122)                                                            u_reg_file.uncorrectable_events (24, x 233)
B4   u_read_issue.credit_nonposted_return (1, x 269)                                                    u_rx_port.nonposted_pending (6, x 153), u_rx_port.nonposted_pulse (1, x 144)
B5   u_order_point.status_fatal (1, x 296)                                                              u_reg_file.fatal_level (1, x 166)
B6   u_order_point.credit_posted_return (1, x 303)                                                      u_rx_port.posted_pending (6, x 179), u_rx_port.posted_pulse (1, x 178)
B7   u_ohdr_q.event_corrected (3, x 124)                                                                u_reg_file.corrected_events (24, x 222)
B8   u_cdata_q.head_count (3, x 213)                                                                    u_ohdr_q.head_count (3, x 90), u_ohdr_q.reserved (3, x 76), 1 more
B9   u_rx_parse.result_body (141, x 155), u_rx_parse.mailbox_write_stream (4, x 174), 6 more            u_phdr_q.g_head.slot_data (324, x 286), u_phdr_q macros (187, x 206), 8 more
B10  u_rx_parse.result_body (141, x 155), u_rx_parse.mailbox_write_stream (4, x 174), 3 more            u_cplhdr_q.g_head.slot_data (412, x 242), u_cplhdr_q macros (173, x 264), 8 more
B11  u_tx_build.read_pointer (5, x 31), u_tx_build.write_pointer (5, x 44), 9 more                      u_cdata_q.head_count (3, x 213), u_cdata_q.reserved (3, x 213), 1 more
B12  u_rx_parse.result_body (141, x 155), u_rx_parse.mailbox_write_stream (4, x 174), 3 more            u_nphdr_q.g_head.slot_data (464, x 277), u_nphdr_q macros (175, x 265), 8 more
B13  u_cdata_q.g_head.slot_data (1028, x 180), u_cdata_q.g_head.slot_uncorrectable (20, x 210), 2 more  u_tx_build.g_buffer.slot_data (4096, x 67), u_tx_build.u_ecrc_gen.stage1_data (256, x 91), 26 more
B14  u_tx_build.status_fatal (1, x 92)                                                                  u_reg_file.fatal_level (1, x 166)
===  =================================================================================================  =========================================================================================================

The routed figures of the same buses are given in the following table. The routed length sums the dbWire of every net from the launch registers up to the capture unit's own logic, and the layer columns give each layer's share of that wire in percent, vias left out. On plan is the share on the planned trunk and leg layers. The slack is the worst setup slack from the launch registers to the capture pins, over both legs where a station stands between.

===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
Bus  Nets  Routed (um)  Longest net (um)  M2  M3  M4  M5  M6  M7  On plan  Worst slack (ps)
===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
B1   7     249          90.4              5   37  10  10  38  0   48       165.5
B2   16    256          93.2              10  21  6   11  35  16  62       181.6
B3   57    1013         124.5             4   19  36  16  24  0   76       710.9
B4   5     204          109.1             1   12  16  30  41  0   71       349.7
B5   3     162          116.2             1   6   22  12  58  0   71       681.4
B6   4     184          153.2             5   17  39  9   26  5   39       434.8
B7   59    886          110.1             5   27  40  14  10  4   68       652.3
B8   18    290          116.0             13  18  69  0   0   0   69       188.6
B9   1321  43746        230.8             6   17  29  15  32  1   48       72.6
B10  1451  63076        230.8             4   15  24  24  28  5   81       23.7
B11  98    1409         124.8             21  46  28  3   3   0   30       119.4
B12  1336  53994        230.8             5   15  26  20  31  3   57       111.5
B13  2732  17926        129.0             16  29  42  1   11  0   55       21.2
B14  3     125          116.1             2   17  25  22  33  0   80       729.7
===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
