pcie_rp_txn bus plan
====================

The block carries its data between the link layer on the west edge and the
AXI4 manager on the east edge, across a core of 338.202 x 135.27 um with a row
of register files along the south edge and another along the north edge.
Receive data passes from ``rx_parse`` into the posted data queue, and from the
queue's head stage through ``order_point`` to the W channel. Read data returns
from the R channel through ``cpl_build`` into the completion data queue, and
from its head stage to ``tx_build``. Headers pass from ``rx_parse`` into the
posted, non-posted and completion header queues, and from ``cpl_build``, which
also takes the MMIO requests of ``mmio``, into the outbound header queue. The
stream table and the window pass from ``reg_file`` to ``rx_parse``. Single-bit
pulses, such as the mailbox departures, the credit returns and the freed
completion space, cross the block through one station register each at the
top level, and the event registers carry error pulses to ``reg_file``. The
mailbox release has no station. It crosses from ``order_point`` to the mailbox
port in one cycle, which the mailbox latency counts on (pcie_rp_txn datasheet,
section 7.2).

Every bus whose span exceeds a third of the core width (112.7 um) is planned
here with its stations, layers and repeater spacing, and its routed length,
layers and worst setup slack are read back from the final database. The
figures of sections 3 and 4 are those of run 027's final database, which
holds release 1.1's layout. Its placement and route are those of run 026,
which laid the block out from an empty build and converged with no router
violation left (run 026's record, section 3). Run 027 repeated only the
final stage on that database, and its ECO stage swapped 102 cells and one
clock buffer to their SLVT twins, which have the same outline and pins, so
the route was kept.

1 Units and buses
-----------------

A bus is the set of register-to-register connections from one unit of the top
level to another. The netlist is flat, but every register and macro keeps its
instance path, so its unit is the first name in that path (``u_rx_parse``,
``u_pdata_q``). The logic cone of every register output is followed to the
next register, macro input or port, and each connection is filed under the
units at its two ends. Clock, scan-in and scan-enable pins are not followed. A
register at the top level, such as ``mailbox_departed_east``, is a station, and
the hop into it and the hop out of it form one bus. The reset synchronizers
are left out because their fanout is the reset tree, and so are the registers
that synthesis left without a name.

The source and sink of a bus are the centroids of its launch and capture pins,
and its span is the Manhattan distance between them. Bits counts the register
outputs that launch the bus. The routed length of a bus sums the wire of every
net from its launch registers up to the capture unit's own logic, so a read
multiplexer placed beside the sink counts once for each of its inputs.

2 Layers and repeaters
----------------------

The repeater spacing of each layer is estimated in the following table from
the layer parasitics that the flow loads (the platform's values, with M8 and
M9 added by the flow) and a BUFx4 (``BUFx4_ASAP7_75t_L``) at the slow corner.
The buffer's delay is fitted from its Liberty tables at 40 ps input slew as
d0 = 36.2 ps plus k = 1.19 ps/fF of load, with Cin = 0.53 fF. A repeated
segment of length l is taken to take d0 + k (c l + Cin) + 0.69 r l Cin +
0.38 r c l\ :sup:`2`, and the spacing that minimizes delay per length is
l = sqrt((d0 + k Cin) / (0.38 r c)).

=====  ==========  ==========  ==========  =========  ============  =============
Layer  Direction   Pitch (um)  R (ohm/um)  C (fF/um)  Spacing (um)  Delay (ps/mm)
=====  ==========  ==========  ==========  =========  ============  =============
M2     horizontal  0.036       46.2        0.185      107           928
M3     vertical    0.036       36.3        0.154      132           756
M4     horizontal  0.048       20.3        0.189      159           697
M5     vertical    0.048       19.3        0.172      171           642
M6     horizontal  0.064       11.9        0.176      215           556
M7     vertical    0.064       12.5        0.147      229           501
=====  ==========  ==========  ==========  =========  ============  =============

Trunks run east-west on M4 and M6, and on M6 alone where an end lies within
the height of a macro row, because the macro obstructions cover M1 to M4.
Vertical legs longer than 5 um run on M5 and M7. Repeaters are counted for
each net on the longest leg at the spacing of the slower trunk layer, and the
wire delay covers the whole span at that layer's delay per length. A station
splits a bus into two legs, each timed within one cycle.

3 Long buses
------------

The long buses of run 027's final database are given in the tables below,
with their plan by the rules of section 2 and their routed figures. The
tables are generated by ``scripts/bus_routed.py`` (``make check-buses``) with
the following command, in a checkout whose ``build/`` holds run 027's flow
results, and the included file repeats the command in its first line.

.. code-block:: sh

   scripts/bus_routed.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb \
       --spef build/flow/results/asap7/pcie_rp_txn/base/6_final.spef \
       --threads 4 --run 027 --output doc/bus_routed.rst

.. include:: bus_routed.rst

Every bus meets setup at the slow corner. The least margin is on B18, the
completion data from the head stage of ``cdata_q`` to ``tx_build``
(+25.2 ps), on B15, the posted headers from ``rx_parse`` into ``phdr_q``
(+39.3 ps), and on B2, the mailbox release from ``order_point`` (+48.1 ps).
Every other bus keeps at least 61.3 ps, and every one-bit to three-bit bus
at least 67.5 ps.

Two legs are longer than the repeater spacing of their trunk layer, so B1
and B4 are each planned with one repeater. B1 has a single leg of 232 um on
M6, against 215 um. The first leg of B4, from ``tx_build`` to
``ohdr_completion_freed_east``, is 193 um, against 159 um on a trunk that
includes M4. No routed net of either bus is longer than 117 um, and the two
keep 81.8 and 631.8 ps. The single leg of B2 stays within the M6 spacing of
215 um, so it is planned without a repeater.

The block's worst setup path in run 027 lies on no bus. It runs inside
``tx_build``, from its read pointer to its stage data, and meets setup at the
slow corner by 19.1 ps. Run 027's ECO stage found the block at -22.3 ps and
swapped 102 cells on paths under 15 ps of setup slack to their SLVT twins. In
release 1.0 the completion data bus, B13 of run 017, carried the block's worst
path before the ECO stage (-5.9 ps in run 015, from
``u_cdata_q.head_read_pointer[0]`` into the transmit buffers of ``tx_build``)
and kept 21.2 ps after it. As B18 it keeps 25.2 ps.

The longest net of B6, B13 and B15 is 221.2 um in each of the three buses.
It is longer than the M6 spacing, and every path of these buses meets setup
by at least 39.3 ps.

Against run 017, the final database of release 1.0, six buses are new and
two have fallen under the threshold. B1 and B2 carry the mailbox release,
which is described below. B4 is the freed outbound completion space from
``tx_build`` to ``read_issue`` through ``ohdr_completion_freed_east``, B12
the header drop status from ``order_point`` to ``reg_file`` through
``event_header_drop``, B14 the completion data from ``cpl_build`` into
``cdata_q``, and B16 the AXI error event from ``order_point`` to
``reg_file`` through ``event_axi_error``. The non-posted credit return from
``read_issue`` to ``rx_port`` through ``read_nonposted_return_west`` and the
fatal status level from ``tx_build`` to ``reg_file``, B4 and B14 of run 017,
are now under the threshold. The other twelve buses of run 017 remain under
new numbers.

Most stations stand nearer one end of their bus than its middle.
``ohdr_completion_freed_east`` stands at x 311, 5 um from the capture
registers in ``read_issue``, and ``event_header_drop`` at x 295, 10 um from
the launch register in ``order_point``. ``event_axi_error`` (x 244),
``event_ecc_corrected`` (x 192) and ``order_posted_return_west`` (x 142)
stand 20, 30 and 36 um from their capture registers.
``mailbox_departed_east`` (x 261) and ``event_ecc_uncorrectable`` (x 192)
stand at about two thirds of their spans from the launch end.

The mailbox release is carried by B1 and B2, with no station. It is decided
in the fence logic of ``order_point`` from registers of ``order_point`` (B2)
and from the write port's ``aw_ready`` and ``b_valid`` registers (B1), and
registers of the mailbox port, among them ``release_pending`` and
``output_valid``, take it in the same cycle. In run 017 the path still ended
on a ``mailbox_release`` register at x 39 beside the mailbox port, and it
met setup at the slow corner by 65.3 ps. Without that register, B2 meets
setup by 48.1 ps and B1 by 81.8 ps.

4 Layers as routed
------------------

The router did not keep the buses to their planned layers. The share of each
bus's wire on its planned trunk and leg layers (On plan in section 3) runs
from 0% (B16) to 94% (B4), and the rest lies mostly on M2, M3 and M4. The
global route of run 026, which run 027 keeps, used M2 at 54.08%, M3 at
47.55%, M4 at 43.48%, M5 at 18.57%, M6 at 37.39% and M7 at 3.91% of their
resources, with no overflow. Of the block's 1,123,277 um of routed wire in
run 026, 345,851 um lie on M3 and 283,622 um on M4, so the lower layers
carry most of the block's wire, the buses' included.

Three departures from the plan are seen in the table:

- Every net starts and ends on cell pins, so part of every bus lies on M2 and
  M3 near its ends. This part is large for B2, B9 and B18, because their
  nets include the fanout and multiplexer nets at both ends (B18 holds 2,797
  nets of 6.3 um on average, and B2 614 nets of 4.8 um). The header buses
  B6, B13 and B15, whose nets average 44 to 50 um, keep about a fifth of
  their wire on M2 and M3.
- Vertical wire lies mostly on M3. M5 carries more of a bus than M3 only on
  B3, B4, B5, B6, B7 and B14, and M7 carries at most 7% (B6), because the
  grid takes a VDD and VSS pair of 0.544 um straps every 5.4 um on it.
- Buses planned on M6 alone put 11% to 54% of their wire on M4 (B1, B2, B3,
  B5, B6, B8, B14, B15, B16 and B17). That wire can only lie outside the
  macros, whose obstructions cover M1 to M4.

For most of the one-bit to three-bit buses this does not matter, since all but
B1 and B3 keep at least 230 ps of slack. B16, the AXI error event, has none of
its wire on plan and keeps 705.5 ps. Of the wider buses, B2 has the least wire
on plan (8%, with 82% on M2 and M3) and keeps 48.1 ps. The departure matters
most for B18, which has 9% of its wire on M6, 41% on M4, 32% on M3 and 17% on
M2, and 25.2 ps of slack. By the delays of section 2, M4 is about 140 ps/mm
slower than M6, or about 16 ps over its 114 um span. In run 017 the same bus
kept 55% of its wire on plan and 21.2 ps. If a later route loses its margin,
its trunk is the first to be moved to M6 with a layer assignment for its nets.
Of the header buses, B13 keeps 81% of its wire on plan with 81.5 ps of slack,
and B6 and B15 keep 55% and 49% with 61.3 and 39.3 ps.

The buses together hold about 14,000 um of the 197,119 um on M2 (run 026),
by the shares of section 3 and with a net shared by two buses counted
twice, so they are not the main load on that layer. Since run 015 the global
route holds back more of M2 and M3 (45% and 35% of their capacity, against
25% on M4 to M7) so that longer nets move up. Against run 015, the route of
release 1.0, the block's routed wire grew from 1,106,775 um to
1,123,277 um, and its wire on M2 fell from 198,609 um to 197,119 um.

5 Track budget per cut
----------------------

The tracks across north-south cuts are counted in the following table from
the placed database of run 006 (commit 4fdf1b9), every 20 um and at the middle
of every x range where macros of both rows overlap (pcie_rp_txn design
review, DR-12). The tracks of a layer are the core height of 135.27 um over
the tech LEF pitch. A track is blocked where a macro obstruction or a power
strap of the database crosses the cut, widened by half the wire width and the
minimum spacing. M3, M5 and M7 run north-south and carry nothing across a
cut. The demand is the number of signal nets with pins on both sides of the
cut, and Use is that number over the free M4 and M6 tracks. M2 is listed but
not counted, because it carries the cells' pins and the rails. The table is
generated by ``scripts/bus_plan.py`` with the following command.

.. code-block:: sh

   openroad -python -exit scripts/bus_plan.py \
       build/ci_results/run006_3_place.odb

=====  =========  ===========  ============  ============  ============  =======  ====  ===
Cut x  Kind       Macro rows   M2 free       M4 free       M6 free       M4 + M6  Nets  Use
=====  =========  ===========  ============  ============  ============  =======  ====  ===
20.0   grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1352  28%
40.0   grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1417  30%
54.3   both rows  south north  1514 of 3758  1533 of 2818  1958 of 2114  3491     1268  36%
60.0   grid       south north  1514 of 3758  1533 of 2818  1958 of 2114  3491     1316  38%
62.7   both rows  south north  1514 of 3758  1533 of 2818  1958 of 2114  3491     1325  38%
80.0   grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1664  35%
87.8   both rows  south north  1514 of 3758  1533 of 2818  1958 of 2114  3491     1862  53%
100.0  grid       south        2078 of 3758  2117 of 2818  1958 of 2114  4075     2132  52%
120.0  grid       south        2078 of 3758  2117 of 2818  1958 of 2114  4075     1665  41%
140.0  grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1683  35%
160.0  grid       north        2079 of 3758  2117 of 2818  1958 of 2114  4075     1649  40%
180.0  grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1628  34%
193.1  both rows  south north  1515 of 3758  1533 of 2818  1958 of 2114  3491     1581  45%
197.3  both rows  south north  1515 of 3758  1533 of 2818  1958 of 2114  3491     1515  43%
200.0  grid       south north  1515 of 3758  1533 of 2818  1958 of 2114  3491     1493  43%
201.5  both rows  south north  1515 of 3758  1533 of 2818  1958 of 2114  3491     1515  43%
220.0  grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1555  33%
229.7  both rows  south north  1515 of 3758  1533 of 2818  1958 of 2114  3491     1475  42%
233.9  both rows  south north  1628 of 3758  1650 of 2818  1958 of 2114  3608     1466  41%
238.1  both rows  south north  1628 of 3758  1650 of 2818  1958 of 2114  3608     1487  41%
240.0  grid       south north  1628 of 3758  1650 of 2818  1958 of 2114  3608     1476  41%
260.0  grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1495  31%
271.3  both rows  south north  1628 of 3758  1650 of 2818  1958 of 2114  3608     1297  36%
279.7  both rows  south north  1628 of 3758  1650 of 2818  1958 of 2114  3608     1207  33%
280.0  grid       south north  1628 of 3758  1650 of 2818  1958 of 2114  3608     1237  34%
300.0  grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1264  26%
320.0  grid       none         2756 of 3758  2818 of 2818  1958 of 2114  4776     1225  26%
=====  =========  ===========  ============  ============  ============  =======  ====  ===

The worst cut lies at x 87.8 um, through an outbound header macro (64x64) in
the north row and a posted data macro (128x64) in the south row. It leaves
1,533 free M4 tracks and 1,958 free M6 tracks, 3,491 in all, for 1,862 nets
(53%). The largest demand, 2,132 nets, crosses x 100.0 um, where only the
south row stands (52% of 4,075 tracks). No cut crosses two 128x64 macros, so
every cut through both rows keeps at least 1,533 M4 tracks. The grid of
run 027's final database has the same M6 straps, 13 of each supply net at a
pitch of 10.8 um.

6 Estimates and open figures
----------------------------

The figures of this plan are qualified in the following table.

=================================  ==========================================  ==========================================
Figure                             Basis                                       Status
=================================  ==========================================  ==========================================
Repeater spacing, wire delay       BUFx4 Liberty fit at SS, layer RC           estimate
Track demand per cut               pin positions of run 006                    estimate, no routing
Global-route overflow per cut      global route of the same run                not measured
Global-route overflow in total     global route of run 026                     none on any layer
Routed length and layers of a bus  final database of run 027, route of 026     converged route, 0 router violations
Worst slack of a bus               final database and SPEF of run 027          converged route, after the ECO stage
=================================  ==========================================  ==========================================

The track demand counts every net with pins on both sides of a cut, local nets
included, and takes no detour or layer assignment into account. The routed
figures of section 3 are taken again, with the same command, from the final
database of every run that changes the block's placement, route or cells.
