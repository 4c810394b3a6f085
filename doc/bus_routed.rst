.. Generated from run 027's final database by scripts/bus_routed.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb --spef build/flow/results/asap7/pcie_rp_txn/base/6_final.spef --threads 4 --run 027 --output doc/bus_routed.rst

Database build/flow/results/asap7/pcie_rp_txn/base/6_final.odb, with parasitics from build/flow/results/asap7/pcie_rp_txn/base/6_final.spef at the slow corner.

The buses above a third of the core width are planned in the following table by the rules of the bus plan, on this placement. Legs are the Manhattan lengths between the launch, station and capture centroids. The spacing is that of BUFx4_ASAP7_75t_L on the slower trunk layer, and the wire delay covers the whole span at that layer's delay per length.

===  ================  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========
Bus  From              To             Bits  Span (um)  Stations (bits, x)                     Legs (um)  Trunk  Legs on  Spacing (um)  Repeaters  Wire (ps)
===  ================  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========
B1   u_axi_write_port  u_mbx_port     2     232        none                                   232        M6     M5 M7    215           1          129
B2   u_order_point     u_mbx_port     167   215        none                                   215        M6     M5 M7    215           0          119
B3   u_mbx_port        u_order_point  1     202        mailbox_departed_east (1, x 261)       127 / 74   M6     M5 M7    215           0          112
B4   u_tx_build        u_read_issue   1     197        ohdr_completion_freed_east (1, x 311)  193 / 5    M4 M6  M5 M7    159           1          137
B5   u_order_point     u_rx_port      1     193        order_posted_return_west (1, x 142)    159 / 36   M6     M5 M7    215           0          108
B6   u_rx_parse        u_cplhdr_q     150   178        none                                   178        M6     M5 M7    215           0          99
B7   u_order_point     u_reg_file     1     156        none                                   156        M4 M6  M5 M7    159           0          108
B8   u_cdata_q         u_ohdr_q       3     155        none                                   155        M6     M5 M7    215           0          86
B9   u_tx_build        u_cdata_q      28    155        none                                   155        M4 M6  M5 M7    159           0          108
B10  u_ohdr_q          u_reg_file     3     144        event_ecc_uncorrectable (3, x 192)     100 / 44   M4 M6  M5 M7    159           0          100
B11  u_ohdr_q          u_reg_file     3     136        event_ecc_corrected (3, x 192)         106 / 30   M4 M6  M5 M7    159           0          95
B12  u_order_point     u_reg_file     1     134        event_header_drop (1, x 295)           10 / 124   M4 M6  M5 M7    159           0          94
B13  u_rx_parse        u_nphdr_q      150   132        none                                   132        M4 M6  M5 M7    159           0          92
B14  u_cpl_build       u_cdata_q      267   131        none                                   131        M6     M5 M7    215           0          73
B15  u_rx_parse        u_phdr_q       156   130        none                                   130        M6     M5 M7    215           0          72
B16  u_order_point     u_reg_file     1     130        event_axi_error (1, x 244)             110 / 20   M6     M5 M7    215           0          72
B17  u_rx_parse        u_rx_port      7     119        none                                   119        M6     none     215           0          66
B18  u_cdata_q         u_tx_build     1053  114        none                                   114        M4 M6  none     159           0          80
===  ================  =============  ====  =========  =====================================  =========  =====  =======  ============  =========  =========

The register banks that launch and capture each bus are listed in the following table, with their bit count and x centroid in um.

===  =======================================================================================================  =========================================================================================================
Bus  Launch banks                                                                                             Capture banks
===  =======================================================================================================  =========================================================================================================
B1   u_axi_write_port.aw_ready (1, x 325), u_axi_write_port.b_valid (1, x 316)                                u_mbx_port.release_pending (7, x 109), u_mbx_port.credit_posted_return (1, x 140), 2 more
B2   u_order_point.u_tracker.stream_wait (80, x 305), u_order_point.g_header.slot_entry (20, x 301), 14 more  u_mbx_port.release_pending (7, x 109), u_mbx_port.credit_posted_return (1, x 140), 2 more
B3   u_mbx_port.credit_posted_return (1, x 140)                                                               u_order_point.u_read_fences.count (224, x 319), u_order_point.u_read_fences.pointer (160, x 318), 13 more
B4   u_tx_build.ohdr_completion_freed (1, x 127)                                                              u_read_issue.ohdr_free (6, x 314)
B5   u_order_point.credit_posted_return (1, x 290)                                                            u_rx_port.posted_pending (6, x 107), u_rx_port.posted_pulse (1, x 107)
B6   u_rx_parse.result_body (141, x 144), u_rx_parse.mailbox_write_stream (4, x 182), 3 more                  u_cplhdr_q.g_head.slot_data (412, x 269), u_cplhdr_q macros (173, x 264), 8 more
B7   u_order_point.status_fatal (1, x 297)                                                                    u_reg_file.fatal_level (1, x 168)
B8   u_cdata_q.head_count (3, x 227)                                                                          u_ohdr_q.head_count (3, x 95), u_ohdr_q.reserved (3, x 76), 1 more
B9   u_tx_build.read_pointer (5, x 22), u_tx_build.write_pointer (5, x 17), 9 more                            u_cdata_q.head_count (3, x 227), u_cdata_q.reserved (3, x 219), 1 more
B10  u_ohdr_q.event_uncorrectable (3, x 118)                                                                  u_reg_file.uncorrectable_events (24, x 222)
B11  u_ohdr_q.event_corrected (3, x 113)                                                                      u_reg_file.corrected_events (24, x 209)
B12  u_order_point.status_header_drop (1, x 298)                                                              u_reg_file.header_drop_event (1, x 186)
B13  u_rx_parse.result_body (141, x 144), u_rx_parse.mailbox_write_stream (4, x 182), 3 more                  u_nphdr_q.g_head.slot_data (464, x 270), u_nphdr_q macros (175, x 265), 8 more
B14  u_cpl_build.cdata_write_data (266, x 306), u_cpl_build.cdata_write_valid (1, x 237)                      u_cdata_q.g_head.slot_data (1028, x 186), u_cdata_q macros (306, x 188), 8 more
B15  u_rx_parse.result_body (141, x 144), u_rx_parse.mailbox_write_stream (4, x 182), 6 more                  u_phdr_q.g_head.slot_data (324, x 267), u_phdr_q macros (187, x 206), 9 more
B16  u_order_point.u_tracker.axi_error (1, x 317)                                                             u_reg_file.axi_error_amount (2, x 226)
B17  u_rx_parse.credit_completion_drop (1, x 170), u_rx_parse.credit_nonposted_drop (1, x 167), 5 more        u_rx_port.beat_data (256, x 11), u_rx_port.skid_data (256, x 4), 15 more
B18  u_cdata_q.g_head.slot_data (1028, x 186), u_cdata_q.g_head.slot_uncorrectable (20, x 225), 2 more        u_tx_build.g_buffer.slot_data (4096, x 68), u_tx_build.u_ecrc_gen.stage1_data (256, x 94), 26 more
===  =======================================================================================================  =========================================================================================================

The routed figures of the same buses are given in the following table. The routed length sums the dbWire of every net from the launch registers up to the capture unit's own logic, and the layer columns give each layer's share of that wire in percent, vias left out. On plan is the share on the planned trunk and leg layers. The slack is the worst setup slack from the launch registers to the capture pins, over both legs where a station stands between.

===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
Bus  Nets  Routed (um)  Longest net (um)  M2  M3  M4  M5  M6  M7  On plan  Worst slack (ps)
===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
B1   131   678          116.8             25  27  16  3   29  0   32       81.8
B2   614   2936         116.8             36  46  11  1   7   0   8        48.1
B3   6     232          101.4             5   6   17  13  55  4   72       67.5
B4   6     218          104.6             2   4   8   11  75  0   94       631.8
B5   4     226          128.6             16  8   20  10  45  0   56       323.0
B6   1140  57435        221.2             4   15  27  21  26  7   55       61.3
B7   3     160          116.9             4   4   41  14  37  0   92       697.0
B8   12    329          124.6             6   9   21  1   63  0   64       230.8
B9   79    1443         206.5             23  43  32  2   0   0   35       94.0
B10  58    1069         92.5              7   28  44  12  9   0   65       706.8
B11  62    831          104.6             12  29  46  8   5   0   58       688.3
B12  8     192          85.4              3   17  70  10  0   0   80       637.7
B13  1072  49976        221.2             4   15  30  15  33  3   81       81.5
B14  1964  52335        182.7             6   11  23  14  46  2   61       155.7
B15  1132  49260        221.2             4   16  31  15  32  2   49       39.3
B16  9     156          71.4              12  34  54  0   0   0   0        705.5
B17  17    457          146.8             16  11  18  4   52  0   52       184.7
B18  2797  17570        124.6             17  32  41  1   9   0   50       25.2
===  ====  ===========  ================  ==  ==  ==  ==  ==  ==  =======  ================
