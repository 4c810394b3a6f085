.. Generated from run 013's final database by scripts/bus_routed.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb --spef build/flow/results/asap7/pcie_rp_txn/base/6_final.spef --threads 1 --run 013 --output doc/bus_routed.rst

Database build/flow/results/asap7/pcie_rp_txn/base/6_final.odb, with parasitics from build/flow/results/asap7/pcie_rp_txn/base/6_final.spef at the slow corner.

The buses above a third of the core width are planned in the following table by the rules of the bus plan, on this placement. Legs are the Manhattan lengths between the launch, station and capture centroids. The spacing is that of BUFx4_ASAP7_75t_L on the slower trunk layer, and the wire delay covers the whole span at that layer's delay per length.

===  =============  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========
Bus  From           To             Bits  Span (um)  Stations (bits, x)                     Legs (um)  Trunk  Legs on  Spacing (um)  Repeaters  Wire (ps)
===  =============  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========
B1   u_tx_build     u_read_issue   1     219        ohdr_completion_freed_east (1, x 317)  213 / 6    M6     M5 M7    215           0          122
B2   u_mbx_port     u_order_point  1     214        mailbox_departed_east (1, x 254)       133 / 81   M6     M5 M7    215           0          119
B3   u_rx_parse     u_cplhdr_q     150   186        none                                   186        M6     M5 M7    215           0          104
B4   u_order_point  u_reg_file     1     174        none                                   174        M6     M5 M7    215           0          97
B5   u_rx_parse     u_rx_port      6     164        none                                   164        M6     M5 M7    215           0          91
B6   u_order_point  u_reg_file     1     151        event_axi_error (1, x 296)             51 / 100   M6     M5 M7    215           0          84
B7   u_cpl_build    u_cdata_q      267   150        none                                   150        M6     M5 M7    215           0          83
B8   u_cdata_q      u_ohdr_q       3     144        none                                   144        M6     M5 M7    215           0          80
B9   u_order_point  u_rx_port      1     140        order_posted_return_west (1, x 171)    132 / 9    M6     M5 M7    215           0          78
B10  u_ohdr_q       u_reg_file     3     139        event_ecc_uncorrectable (3, x 173)     83 / 57    M4 M6  M5 M7    159           0          97
B11  u_ohdr_q       u_reg_file     3     136        event_ecc_corrected (3, x 172)         89 / 47    M4 M6  M5 M7    159           0          95
B12  u_rx_parse     u_phdr_q       156   134        none                                   134        M6     M5 M7    215           0          74
B13  u_cdata_q      u_tx_build     1053  118        none                                   118        M4 M6  M5 M7    159           0          82
B14  u_tx_build     u_cdata_q      28    117        none                                   117        M4 M6  none     159           0          82
B15  u_rx_parse     u_nphdr_q      150   115        none                                   115        M4 M6  none     159           0          80
===  =============  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========

The register banks that launch and capture each bus are listed in the following table, with their bit count and x centroid in um.

===  =================================================================================================  =========================================================================================================
Bus  Launch banks                                                                                       Capture banks
===  =================================================================================================  =========================================================================================================
B1   u_tx_build.ohdr_completion_freed (1, x 128)                                                        u_read_issue.ohdr_free (6, x 319)
B2   u_mbx_port.credit_posted_return (1, x 144)                                                         u_order_point.u_read_fences.count (224, x 323), u_order_point.u_read_fences.pointer (160, x 323), 13 more
B3   u_rx_parse.result_body (141, x 144), u_rx_parse.mailbox_write_stream (4, x 171), 3 more            u_cplhdr_q.g_head.slot_data (412, x 260), u_cplhdr_q macros (173, x 264), 8 more
B4   u_order_point.status_fatal (1, x 306)                                                              u_reg_file.fatal_level (1, x 167)
B5   u_rx_parse.credit_completion_drop (1, x 175), u_rx_parse.credit_nonposted_drop (1, x 175), 4 more  u_rx_port.beat_data (256, x 11), u_rx_port.skid_data (256, x 4), 15 more
B6   u_order_point.u_tracker.axi_error (1, x 334)                                                       u_reg_file.axi_error_amount (2, x 215)
B7   u_cpl_build.cdata_write_data (266, x 317), u_cpl_build.cdata_write_valid (1, x 250)                u_cdata_q.g_head.slot_data (1028, x 182), u_cdata_q macros (306, x 188), 8 more
B8   u_cdata_q.head_count (3, x 214)                                                                    u_ohdr_q.head_count (3, x 89), u_ohdr_q.reserved (3, x 77), 1 more
B9   u_order_point.credit_posted_return (1, x 296)                                                      u_rx_port.posted_pending (6, x 166), u_rx_port.posted_pulse (1, x 149)
B10  u_ohdr_q.event_uncorrectable (3, x 122)                                                            u_reg_file.uncorrectable_events (24, x 213)
B11  u_ohdr_q.event_corrected (3, x 115)                                                                u_reg_file.corrected_events (24, x 204)
B12  u_rx_parse.result_body (141, x 144), u_rx_parse.mailbox_write_stream (4, x 171), 6 more            u_phdr_q.g_head.slot_data (324, x 289), u_phdr_q macros (187, x 206), 8 more
B13  u_cdata_q.g_head.slot_data (1028, x 182), u_cdata_q.g_head.slot_uncorrectable (20, x 206), 2 more  u_tx_build.g_buffer.slot_data (4096, x 70), u_tx_build.u_ecrc_gen.stage1_data (256, x 94), 26 more
B14  u_tx_build.read_pointer (5, x 32), u_tx_build.write_pointer (5, x 40), 9 more                      u_cdata_q.head_count (3, x 214), u_cdata_q.reserved (3, x 197), 1 more
B15  u_rx_parse.result_body (141, x 144), u_rx_parse.mailbox_write_stream (4, x 171), 3 more            u_nphdr_q.g_head.slot_data (464, x 258), u_nphdr_q macros (175, x 265), 8 more
===  =================================================================================================  =========================================================================================================

The routed figures of the same buses are given in the following table. The routed length sums the dbWire of every net from the launch registers up to the capture unit's own logic, and the layer columns give each layer's share of that wire in percent, vias left out. On plan is the share on the planned trunk and leg layers. The slack is the worst setup slack from the launch registers to the capture pins, over both legs where a station stands between.

===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
Bus  Nets  Routed (um)  Longest net (um)  M2  M3  M4  M5  M6  M7  On plan  Worst slack (ps)
===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
B1   4     258          153.3             4   12  25  15  44  0   59       577.4
B2   5     219          117.2             1   6   16  17  59  0   76       156.1
B3   1356  59594        295.5             7   20  22  19  25  7   50       41.0
B4   3     178          122.0             3   15  45  6   31  0   37       669.1
B5   14    185          115.2             14  28  1   1   55  0   56       230.6
B6   9     179          85.0              15  19  31  1   35  0   36       672.0
B7   1809  49774        164.4             6   12  25  10  47  1   57       80.0
B8   11    142          117.4             10  17  4   0   68  0   68       240.3
B9   4     165          103.4             3   4   1   17  75  0   92       441.3
B10  61    983          75.1              11  39  39  4   6   0   49       712.9
B11  59    810          73.5              17  41  35  7   0   0   42       709.6
B12  1131  40038        295.5             10  18  28  11  32  1   44       53.3
B13  2753  18928        201.5             21  34  42  0   3   0   46       2.4
B14  98    1586         183.2             31  43  23  2   0   0   23       172.3
B15  1185  50741        295.5             8   17  25  14  31  5   56       13.1
===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
