pcie_rp_txn floorplan
=====================

The block is placed flat on a rectangular core of 338.202 x 135.27 um in
ASAP7, west to east 2.5:1. Two rows of register files stand flush with the south and
north core edges, and the band between them carries the east-west buses and
most of the logic. The link layer enters on the west edge, the AXI4 manager on
the east edge, the AXI4 subordinate, register port, scan and clocks on the
north edge, and the mailbox port at the west end of the south edge.

Every object is found by query: macros by master and queue instance name, ports
by name pattern. The core size is set by ``CORE_WIDTH`` and ``CORE_HEIGHT`` in
``flow/config.mk``. The macro and pin positions below are given for the
plan's core of 270 x 108 um, and the scripts scale them with the core, by
1.2526 in x and 1.2525 in y for the present core. The size is fixed at RTL
freeze.

1 Core and die
--------------

The core size is derived in the following table from the synthesis of run 003
(commit 919388f, ``TRACKER_ENTRIES`` 16) and the macro outlines of the kit's
LEF views. The plan's estimate of 50,000 cells (about 8,500 um2) would have
given a core of 270 x 108 um. The synthesized block is 2.4 times larger, so
the core was sized from the synthesis, at the 50% starting utilization of
the specification.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - Standard cells
     - 119,422 cells after synthesis
     - 17,095 um2
   * - Macros, 128x64
     - 11 x 8.36 x 33.6 um
     - 3,090 um2
   * - Macros, 64x64
     - 12 x 8.36 x 28.0 um
     - 2,809 um2 (5,781 um2 of macros together)
   * - Core area
     - 22,876 um2 at 50% utilization
     - 45,752 um2
   * - Core outline
     - height sqrt(45,752 / 2.5) = 135.3 um, rounded to whole rows and sites
     - 338.202 x 135.27 um (6,263 sites, 501 rows)
   * - Utilization
     - 22,876 / 45,749
     - 50.0% (50.3% as the flow counts, with taps)
   * - Die margin
     - 8 rows, 40 sites and 45 M4 pitches on each side
     - 2.16 um
   * - Die outline
     - core plus two margins
     - 342.522 x 139.59 um

2 Macro rows
------------

Every register file has its pins on one long edge in M4, with the read data in
the lowest 9.1 um of that edge in R0. Its obstruction covers M1 to M4, so
signals cross the rows on M5 to M7. Macros stand back to back in pairs with
their pin edges facing out into channels. The north row is placed R0 and MY and
the south row MX and R180, which turns the read data pins towards the band.

The positions are given in the following table as the west edge of each pair,
in um from the core's west edge. The second macro of a pair follows the first
at the next site boundary, 8.37 um further east.

.. list-table::
   :header-rows: 1

   * - Row
     - Pair west edge
     - West macro
     - East macro
   * - South
     - 40.00
     - ``u_mbx_q`` bank 0, MX
     - ``u_pdata_q`` bank 0, R180
   * - South
     - 66.72
     - ``u_pdata_q`` bank 1, MX
     - ``u_pdata_q`` bank 2, R180
   * - South
     - 93.44
     - ``u_pdata_q`` bank 3, MX
     - ``u_pdata_q`` bank 4, R180
   * - South
     - 150.00
     - ``u_phdr_q`` bank 0, MX
     - ``u_phdr_q`` bank 1, R180
   * - South
     - 181.64
     - ``u_phdr_q`` bank 2, MX
     - ``u_nphdr_q`` bank 0, R180
   * - South
     - 213.28
     - ``u_nphdr_q`` bank 1, MX
     - ``u_nphdr_q`` bank 2, R180
   * - North
     - 40.00
     - ``u_ohdr_q`` bank 0, R0
     - ``u_ohdr_q`` bank 1, MY
   * - North
     - 66.72
     - ``u_ohdr_q`` bank 2, R0
     -
   * - North
     - 125.00
     - ``u_cdata_q`` bank 0, R0
     - ``u_cdata_q`` bank 1, MY
   * - North
     - 151.72
     - ``u_cdata_q`` bank 2, R0
     - ``u_cdata_q`` bank 3, MY
   * - North
     - 178.44
     - ``u_cdata_q`` bank 4, R0
     - ``u_cplhdr_q`` bank 0, MY
   * - North
     - 213.28
     - ``u_cplhdr_q`` bank 1, R0
     - ``u_cplhdr_q`` bank 2, MY

Pairs of the same group stand 26.72 um apart: 16.72 um of macros and two
5 um channels. The header pairs of the south row are spread over x 150 to
230 um instead, which leaves about 5 um of logic between neighbouring
channels. The 128x64 groups are staggered (south x 40 to 110 um, north
x 125 to 187 um), so no north-south cut crosses two 33.6 um macros. The
narrowest band, under a 128x64 macro facing a 64x64 macro, is
135.27 - 33.6 - 28.0 = 73.7 um on the present core, which gives 1,535 M4
tracks (46.4 um and 966 tracks on the plan's core).

The west 40 um hold the receive and transmit ports, and the east 40 um the
ordering logic and the AXI4 manager port. The north row leaves x 75 to
125 um free for the AXI4 subordinate and the register port.

A macro's x lies on the site grid (0.054 um). Its y starts on the row grid,
flush with the south edge or as high as the rows allow in the north, and is
then moved by less than one M4 pitch (0.048 um) so that its pins land on M4
tracks. Without that move the pins of the mirrored south macros fall exactly
between two tracks. Every macro is FIRM after placement.

3 Channels and keep-outs
------------------------

Rows are cut 1.08 um (4 rows, 20 sites) around every macro, so no standard
cell stands closer to a macro than that. A channel of 5 um runs beside every
pin edge, and soft blockages over the channels keep the global placer out, so
logic does not crowd their mouths. Repair and hold buffers can still be
legalized there.

The hold load is sized in the following table. Every macro input needs 50 ps of
hold at every corner, which takes about five buffers. The write mask is tied
high and needs none.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs to hold
     - Buffers at five each
     - Channel rows
     - Buffer share
   * - 128x64
     - 80 (64 data, 14 address, 2 enables)
     - 400, 29 um2
     - 3.92 x 33.6 = 132 um2
     - 22%
   * - 64x64
     - 78 (64 data, 12 address, 2 enables)
     - 390, 28 um2
     - 3.92 x 28.0 = 110 um2
     - 26%

Buffers are counted as BUFx2 at 0.073 um2.

4 Pins
------

The ports are placed by interface in the following table. Spans are in um
along the edge from the die's south-west corner, at the plan's core of
270 x 108 um, and scale with the core.
Pins of a group alternate between the two layers of their edge, and each
layer's share is spread evenly over its own tracks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layers
     - Pins
     - Pitch along the edge
   * - ``rx_*``
     - west, south half
     - 4.0 to 54.0
     - M4, M6
     - 271
     - 0.18 um
   * - ``tx_*``
     - west, north half
     - 58.3 to 108.3
     - M4, M6
     - 270
     - 0.19 um
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - east, south half
     - 4.0 to 54.0
     - M4, M6
     - 386
     - 0.13 um
   * - ``m_axi_ar*``, ``m_axi_r*``
     - east, north half
     - 58.3 to 108.3
     - M4, M6
     - 352
     - 0.14 um
   * - ``mbx_*``
     - south, west corner
     - 4.0 to 36.0
     - M5, M7
     - 66
     - 0.48 um
   * - ``scan_*``
     - north
     - 60.0 to 74.0
     - M5, M7
     - 18
     - 0.78 um
   * - ``s_axi_*``
     - north, over the free part of the row
     - 78.0 to 114.0
     - M5, M7
     - 322
     - 0.11 um
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - north, centre
     - 126.0 to 137.2
     - M5, M7
     - 4
     - 2.8 um
   * - ``reg_*``
     - north, east of centre
     - 140.0 to 165.0
     - M5, M7
     - 84
     - 0.30 um

The densest group, the east write channel, puts 193 pins on 1,041 M4 tracks
(one in five) and 193 on 781 M6 tracks (one in four). Every group keeps at
least one free track between two pins of a layer, and the pin script stops
when a span cannot hold its group. Pins are 0.4 um deep, inside the die
margin and clear of the core grid. ``clk`` lands at about x 134 um, beside
the centre of the north edge.

5 Power grid
------------

The grid is built from the layers in the following table. The block's supply
pins are on M9, and M8 and M9 carry supply only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - none
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - straps
   * - M5, over each macro
     - vertical
     - 0.216
     - 0.864
     - 2.16
     - straps to the macro's M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - straps
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 5.4
     - straps
   * - M8
     - horizontal
     - 1.6
     - 3.8
     - 10.8
     - straps
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - straps and supply pins

The register files draw most of the power through their M4 supply pins, so
each macro has its own M5 straps at 2.16 um, three or four of each net. M7 at
5.4 um puts a VDD and a VSS strap over every macro, and M8 at 10.8 um crosses
every macro row with at least two of each. M6 runs at twice the stock pitch,
so its straps take about 7% of the M6 tracks, and the rest stays free for the
east-west buses over the macro rows. The vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 a cut pitch of 0.114 um, because the stock via arrays break
the spacing rules of the kit's deck. M8 and M9 are given sheet resistances of
8.4e-3 and 8.9e-3 ohm so that drop analysis can run.

6 Placement settings
--------------------

The placement settings are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``PLACE_DENSITY``
     - 0.55
     - Cells fill about 38% of the rows. A target of 0.55 keeps the
       256-bit stations compact and leaves room for repair and hold
       buffers without packing the band.
   * - ``GPL_TIMING_DRIVEN``
     - 1
     - The 256-bit paths run the length of the block inside one cycle.
   * - ``GPL_ROUTABILITY_DRIVEN``
     - 1
     - Every east-west bus crosses the band between the rows.
   * - ``UTILIZATION_MIN``, ``UTILIZATION_MAX``
     - 45%, 65%
     - Band accepted after placement, around the 50% start. Scan and
       repair add 10 to 20% of cell area later in the flow.

7 Checks
--------

The flow stops with a non-zero exit on any of the faults in the following
table.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where
   * - A constraint that matches nothing
     - SDC lookups (``constraints/query.tcl``) raise an error
   * - An unconstrained endpoint, a missing clock or a loop
     - ``check_setup`` after the floorplan, after global placement and
       after detailed placement
   * - A macro outside the core, off the grid, overlapping another or in
       another's pin channel
     - macro placement
   * - A port that no group places, or a span too short for its group
     - pin placement
   * - A supply pin on no net, or a grid piece or instance cut off from the
       supply pins
     - after the grid (grid and macros) and after detailed placement
       (every instance)
   * - An illegal cell placement
     - ``check_placement`` after detailed placement

``scripts/check_floorplan.py`` then holds a placed database to this
document: utilization within the band, every macro flush with its row's edge
in its planned orientation, no cell inside a macro keep-out, every port on its
edge, span and layer, ``MAX_ROUTING_LAYER`` at M7 with no signal pin above it,
supply pins on M9, every instance's supply pins on a net once the grid's
connection rules are applied again, and eight scan chains once scan cells
exist. It fails when it cannot read the database or the flow settings. Rows
are held clear of the keep-outs at every stage, and cells once they are
legalized, since global placement lets cells overlap the macros. CI runs it
on the globally placed database, where the buffers and lockup latches that
global placement adds have no supply nets yet.
