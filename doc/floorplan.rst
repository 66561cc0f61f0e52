Floorplan
=========

The block is an L: a 3:2 bounding box whose top-right quarter belongs to the channel estimator's
covariance memory. The core sits 2.16 um (eight rows) inside the die on every edge, the inner edges of
the L included. The memories stand along the south and west edges, the lane group fills the inner
corner, and the upper arm holds the front end.

This note derives the outline, the macro coordinates, the pins and the power grid. The scripts in
``flow/`` compute every coordinate from the figures below, so a change of area moves the whole plan
with it.

Outline
-------

We size the L from the cell and macro area of the synthesized netlist at RTL freeze, before scan swap
and repair, at 52% utilization of the L's core:

- the core of the L needs ``A / 0.52``, where ``A`` is the cell and macro area,
- with a bounding box of ``W`` by ``H = W / 1.5`` and a core margin ``m``, the core of the L is
  ``(W - 2m)(H/2 - 2m) + (W/2 - 2m) H/2``,
- ``W`` steps by two sites (0.108 um) and ``H`` by four rows (1.08 um) until the core is large
  enough, so that the inner corner sits on the site and row grid.

================================ ======================
Figure                           Value
================================ ======================
cell and macro area ``A``        31,254.6 um2
of which memories                11,302.9 um2
core of the L needed             60,105.0 um2
die bounding box                 353.160 x 236.520 um
notch                            176.580 x 118.260 um
core of the L                    60,118.3 um2
utilization of the L's core      51.99%
================================ ======================

The measured area was written to ``frozen_area_um2`` in ``flow/settings.tcl`` at RTL freeze, and the
outline does not follow the netlist after it. The RTL changes since then bring the sixteenth pass's
netlist to 32,271.4 um2, 53.68% of the core. The specification's Size section works through these
figures. The area is about 50% over the plan's first estimate of 20,800 um2, because the synthesized
netlist holds about 160,000 cells against the 55,000 that were estimated.

Rectilinear die
~~~~~~~~~~~~~~~

OpenROAD takes a polygon for both the die and the core (``initialize_floorplan -die_area`` and
``-core_area`` with six corners), and it then creates rows only inside the L. We use that, so the die
outline in the database and the abstract is the L itself, and the two notch edges are real die edges
that can carry pins.

Some steps still work on the bounding box. The floorplan step reports the bounding box's core area
(84,040 um2 against the L's 62,386), and the routers' grids cover the whole box. The notch therefore
also carries a placement blockage and a routing obstruction on every routing and cut layer, so nothing
is placed or routed there even by a tool that sees only the box. ``scripts/checks/keepouts.tcl`` holds
the notch empty of rows, cells and wires.

Memories
--------

Every memory has all of its signal pins on its left edge, on M4. It takes R0 (pins west) or MY (pins
east) only, and every edge with pins faces a channel or logic. The halo of 2.16 um round each memory
is cut out of the rows and covered by a placement blockage.

==================== ====================== ============= ========== ======================
Instance             Master                 Size (um)     Orient     Origin (um)
==================== ====================== ============= ========== ======================
``u_llr_mem0``       ``fakeram7_64x256``    33.25 x 46.8  MY         120.640, 2.160
``u_llr_mem1``       ``fakeram7_64x256``    33.25 x 46.8  R0         183.890, 2.160
``u_llr_mem2``       ``fakeram7_64x256``    33.25 x 46.8  MY         221.460, 2.160
``u_llr_mem3``       ``fakeram7_64x256``    33.25 x 46.8  R0         284.710, 2.160
``u_psum_mem0``      ``fakeregfile_128x64`` 8.36 x 33.6   MY         322.280, 42.288
``u_psum_mem1``      ``fakeregfile_128x64`` 8.36 x 33.6   R0         342.640, 42.288
``u_hist_mem``       ``fakeram_256x128``    16.72 x 84.0  R0         157.700, 150.336
``u_chan_buf1``      ``fakeram7_64x256``    33.25 x 46.8  MY         2.160, 30.144
``u_chan_buf0``      ``fakeram7_64x256``    33.25 x 46.8  MY         2.160, 83.424
==================== ====================== ============= ========== ======================

The coordinates come from these rules:

- The four LLR memories stand on the core's south edge as two mirrored pairs, each pair's pins facing
  a shared channel of 30 um. The first pair's channel would be centred on the inner corner, under the
  lane group; the row moves west until it ends at the partial-sum pair's halo, which puts that
  channel's centre 7.69 um west of the corner and the row 55.94 um west of it. The pairs stand
  4.32 um apart, back to back.
- Each memory's 521 signal pins take 521 of the 975 M4 tracks along its 46.8 um edge, and the pair's
  1,042 nets leave the channel through its open north end on the vertical layers M3, M5 and M7. The
  plan's channel of 20 um has about 1,040 such tracks. On the fifth pass, detailed routing left
  about 4,300 violations in and above the first pair's channel, and global routing of the sixth
  pass's placement, with the lower layers derated by a quarter, overflowed by up to 774 in each
  20 um square of it (``runs/flow-pass7.rst``). The channel is therefore 30 um from the seventh pass
  on, which gives about 1,550 vertical tracks, and leaves room for the hold buffers that every memory
  input needs.
- A soft placement blockage covers each pair's channel mouth: the channel and 6 um either side,
  12 um beyond the memories' edge beyond their halo, on both open ends of the partial-sum channel.
  The global placer fills at most 40% of its sites; legalisation may still put repair and hold
  buffers there.
- From the twelfth pass a second soft blockage covers each LLR channel's body, between the two
  memories' halos, and the global placer fills at most 25% of it. Left open, the channels filled
  to about 40% with lane and crossbar logic, whose wires then crossed the memories on M6 and
  carried most of the global route's overflow (``runs/flow-pass12.rst``).
- The two partial-sum memories stand upright side by side against the east edge, beyond the east
  end of the LLR row, pins facing a shared channel of 12 um, halfway up the lower arm, so that the
  channel opens both north and south. The plan put them above the east end of the LLR row, against
  the notch wall. There, global routing of the second pass left 10,442 overflow in the lower arm's
  east end: the pair's blockage cut the horizontal tracks that the lanes and the LLR read data cross
  to 3 to 5 a gcell, and the channel opened only to the south (``runs/flow-pass2.rst``). Against the
  east edge no through traffic crosses them. From the seventh pass, ``u_llr_mem3``'s halo meets the
  pair's halo.
- The history memory stands upright in the north-east corner of the upper arm, against the notch's
  west edge and the north edge, pins facing west towards ``crc_out``. The plan put it on the south
  edge between ``crc_out`` and the LLR row, and there it stood 84 um tall across the lower arm's band
  of lane logic. On the sixteenth pass's placement 1,355 nets had pins on both sides of it and lay
  wholly below its top, where M6 is the only horizontal layer with about 1,000 tracks left after
  the straps and the router's derating. Lane nets detoured round it: one with three pins 54.6 um
  apart at y = 67 um was routed north to y = 115 um, at 35.0 fF against 9.5 fF estimated at
  placement (``runs/flow-pass16.rst``). In the corner no net crosses it, because the notch lies to
  its east.
- The channel buffers stand on the west edge, mirrored so that their pins face east towards rate
  recovery and the inverse DFT. They start 28 um above the core's south edge, which leaves a band for
  the APB registers and the crossings, and stand 6.48 um apart.
- ``place_macro`` snaps each memory's height to the M4 pitch counted from the core edge. The scripts
  round down first, so no memory leaves the core.

Pins
----

Pins are placed by ``flow/pins.tcl`` on every tenth track or wider, centred in their span. Vertical
edges take M4 pins and horizontal edges M5 pins, 0.192 um long.

======================== ============================================ =================================
Interface                Edge                                         Span
======================== ============================================ =================================
antenna stream (68)      west, upper half                             above ``u_chan_buf0``, 4.8 um
                                                                      clear of the corner
weights (83)             notch west edge (42) and notch south edge    from 4.8 um off the inner corner,
                         (41)                                         0.48 um pitch
APB, test, clocks,       south                                        west of ``u_llr_mem0``, in that
resets, decoded stream                                                order from the west
(154)
======================== ============================================ =================================

The weight bus is split by bit: ``wgt_valid``, ``wgt_last`` and ``wgt_data[39:0]`` on the notch's west
edge, ``wgt_ready`` and ``wgt_data[79:40]`` on its south edge. The weight table sits in the inner
corner between the two rows of pins.

Power grid
----------

The grid is fed from the SoC's bumps, one bump a rail every 50 um with the two rails offset by half a
pitch, each bump a 16 um pad on M9.

====== ===================================== ====================================================
Layer  Straps                                Purpose
====== ===================================== ====================================================
M1, M2 18 nm rails on every row              cell supply
M5     0.12 um at 2.16 um                    rails to M6, and across each memory's M4 pins
M6     0.288 um at 2.7 um                    spreads the current along the rows
M7     0.544 um at 10.8 um                   joins M6 to the mesh, sparse to leave M7 to signals
M8     2.0 um at 10 um                       mesh
M9     2.0 um at 10 um                       mesh, one strap of each rail under every pad
====== ===================================== ====================================================

The grid was sized on the outline before freeze, 372.600 x 249.480 um (``runs/flow-ir-grid.rst``).
The kit's own pitches gave 1.53% on VDD, and M7 at twice the density bought only 0.14 points more, so
M7 stays sparse.

Vias above M6 use a cut pitch of 78 nm (V6, V7) and 114 nm (V8), because pdngen's default arrays break
the via spacing of the kit's rules. Signals route on M2 to M7, and M8 and M9 carry the supply alone.

The drop is estimated before placement by ``make ir-estimate``. A rough global placement, stopped at
an overflow of 0.1, puts each cell on a row. The logic's power at the typical corner, with every net
toggling once in five cycles, is shared out over the cells by area, and each memory draws 4 mW. The
bumps feed the grid at the crossings of their rail's M8 and M9 straps under the pad, and those points
are also the ``power.sources`` of the sign-off configuration (``signoff/pucch_decoder.bumps.toml``, written
by the same run). The M8 and M9 layers take 0.401 ohm a square, as sign-off reads them.

========================================= ===================
Estimate                                  Value
========================================= ===================
logic power (vectorless, typical)         51.6 mW
memory power                              36.0 mW
worst drop, VDD                           0.89%
worst drop, VSS                           0.67%
limit                                     2%
========================================= ===================

These figures are an estimate: the activity is assumed, the placement is rough, and the memories have
an abstract and typical-only view. They come from ``make bumps`` on the frozen L (netlist of commit
4506cab), which also wrote the 92 VDD and 72 VSS source points in ``signoff/pucch_decoder.bumps.toml``.
On the outline before freeze the same estimate gave 1.04% and 0.65%. Sign-off's own drop check runs on
the routed design with the workload's activity.
