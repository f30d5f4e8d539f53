Annaba-FLS hand-off views
=========================

Annaba-FLS is handed to chip integration as its routed database and GDS, with
views derived from the final database (``annaba_fls.final.odb``). The views
describe one flat block of 234.816 x 168.21 um with one clock (``clk``), its
signal pins on M4 (west and east edges) and M5 (south edge), and its supply
pins on M9. ``make views`` writes them into ``build/annaba_fls/views`` and
checks them.

The four-lane derivative ``annaba_fls4`` is handed over with the same set of
views, built by ``make views DESIGN=annaba_fls4`` from
``annaba_fls4.final.odb`` into ``build/annaba_fls4/views``. Its block is
237.696 x 170.37 um, with the same pins, layers and camera bus rule.

============================ ============================================== ==========================================
File                         Content                                        Written by
============================ ============================================== ==========================================
``annaba_fls.v``             final netlist, no supply pins                  ``write_verilog -remove_cells``
``annaba_fls.lef``           abstract with the camera bus tracks open       ``write_abstract_lef``, ``flow/abstract.tcl``
``annaba_fls_ss.lib``        timing model, SS, 0.63 V, 100 C                ``write_timing_model``
``annaba_fls_ff.lib``        timing model, FF                               ``write_timing_model``
``annaba_fls.spef``          extracted parasitics, one RC corner            ``extract_parasitics``, ``write_spef``
``annaba_fls_func.sdc``      functional constraints                         ``write_sdc``
``annaba_fls_shift.sdc``     scan shift constraints                         ``write_sdc``
============================ ============================================== ==========================================

The synthesized netlist stays in ``build/annaba_fls/synth`` and the GDS in
``build/annaba_fls/final``, where the flow writes them.

Design and cell names
---------------------

The view files, the Liberty libraries and the work files are named after the
design (``annaba_fls4.lef``, library ``annaba_fls4_ss`` in
``annaba_fls4_ss.lib``). The cell inside every view is the top module,
``annaba_fls``, for both designs: the LEF macro, the netlist module, the cell
of both timing models, the SPEF design and the ``current_design`` of the SDC
files. Both designs build that one top from the same RTL, and the database
block, and with it every view, takes its name. The ports are the same, so a
top-level netlist instantiates either design without a change, and it loads
exactly one design's views. A cell of its own for the derivative would need
its synthesized top renamed, and the testbench, the scan and reset checks and
the design file, which all instantiate or name ``annaba_fls``, would then need
a copy for each design.

Netlist
-------

The netlist holds every cell with a logic function, tie cells included. Fill,
decap and tap cells are left out, found by their LEF class (``CORE SPACER``
and ``CORE WELLTAP``), because they have no function and no Liberty view. The
netlist therefore serves simulation, equivalence and timing at the top. It is
not an LVS netlist: the GDS is compared against the routed database at
sign-off, where the physical cells are present.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gives the pins and an
obstruction over the whole block on every layer that the layout uses, M1 to
M9. The supply pins are the M9 straps of ``VDD`` and ``VSS``. M8 carries
supply only and is obstructed in full.

M7 is the exception. The top routes a camera bus over the block on every third
M7 track, counted from the die origin, so the block leaves those tracks free
and the abstract leaves them open. ``flow/abstract.tcl`` cuts the M7
obstruction of the stock abstract into strips between the windows below.

======================= ======================================================
Item                    Value
======================= ======================================================
Camera bus track n      x = 0.016 + 0.192 n um, n = 0 to 1222 (1237 for
                        ``annaba_fls4``)
Window                  the track centre +/- 0.048 um
M7 obstruction strips   0.064 + 0.192 n to 0.160 + 0.192 n um, 1223 strips
                        (1238 for ``annaba_fls4``)
Strip rule width        ``DESIGNRULEWIDTH 0.032``
======================= ======================================================

The window is half the 0.032 um M7 wire plus the 0.032 um M7 spacing on each
side of the centre, so a minimum-width wire on the track is legal against the
obstruction. Before cutting, the script reads every M7 shape of the layout
from a second abstract written with ``-bloat_factor 0``, and stops if any of
them reaches a window, because the abstract would then hide metal from the
top. The default bloat would merge the wires on either side of a window.

A strip is 0.096 um wide, and ASAP7 asks 0.072 um of M7 spacing beside a shape
of 0.033 um or more, so the top's router would find no room for a wire on the
track. The strips carry the minimum width as their rule width, and the script
stops if any M7 shape of the layout is wider than 0.032 um, which would make
that rule width untrue.

The last 0.032 um of the block also stays open, as the window of the next
track, which lies 0.016 um past the east edge. The die width is 1223 track
triples (1238 for ``annaba_fls4``), so the windows stay on the top's M7 grid
when the block is placed R0 or MX with its x origin on a multiple of 0.192 um.
Placed MY or R180, the x origin must lie 0.032 um past such a multiple.

Timing models
-------------

Each model is written in an OpenROAD session of its own, with only that
corner's Liberty loaded: the ASAP7 LVT and SLVT libraries at SS or FF, and
the typical views of ``fakeram_256x128`` and ``fakeregfile_128x64``. With both
corners loaded, the fast model takes the slow corner's clock to output delay
(564 ps in place of 358 ps from ``clk`` to ``m_axis_tdata[0]`` on the database
after the clock tree), which would hide hold misses at the top. The
parasitics are read from ``annaba_fls.spef``.

The constraints are ``annaba_fls_func.sdc`` without its ``set_driving_cell``
lines. ``write_timing_model`` keeps port drivers in the model. A driver on
``clk`` would add its delay to every arc, and a driver on a data input would
add it to that input's arcs. The top computes its own drivers against the
model's pin capacitances, so they would count twice. On the database after the
clock tree, with placement estimates, the driver on ``clk`` moved every arc
by 47 ps at SS and 19 ps at FF, and the driver on ``s_axis_tdata[0]`` moved
its setup and hold by 5 ps at SS.

``write_timing_model`` sets aside port delays, port loads and derates, so the
models carry no OCV and no budget. Each has these arcs:

=============================== ===================================================
Arc                             Model
=============================== ===================================================
setup and hold, input to clk    scalar, rise and fall of the data
clk to output                   table against the output load
input to output                 table against the output load, where a path exists
pin capacitance                 the port's net load in the layout
=============================== ===================================================

The clock latency of the built tree is inside every arc. The models have no
case analysis, so scan paths appear as setup and hold at ``scan_in`` and clock
to output at ``scan_out``. The SRAM timing rests on their typical views, so
arcs through the macros are estimates.

Parasitics
----------

The SPEF is extracted by OpenRCX with the ASAP7 extraction rules, which hold
one RC corner. Both timing models use it. Sign-off extracts its own parasitics
at maximum and minimum RC.

A net must not share its name with an instance. OpenSTA's SPEF reader takes
``NAME:N`` for pin ``N`` of instance ``NAME`` whenever that instance exists,
so such a net loses its inner nodes. Each timing model session therefore
reports the annotation and stops if any driver with a load is unannotated or
partly annotated.

Constraints
-----------

Each mode's SDC is read on the final database in a session with both corners
and the SPEF, with ``::clock_tree_built`` set, and written back by
``write_sdc``. The mean clock arrival of the port budgets is then resolved to
one register's clock pin (``-reference_pin``), so the written files need
neither the sign-off's ``sdc.tcl`` nor a search for that register. They name
the block's flat pins. The derates on the SRAM masters appear once for each
corner's library.

Building and checking
---------------------

``make views`` builds the views from the final database and then runs
``flow/check_views.tcl``, which fails on any of these:

================================ ====================================================
Check                            Rule
================================ ====================================================
files                            all seven views exist and are not empty
netlist                          no fill, decap or tap cell
supply pins                      ``VDD`` and ``VSS`` are POWER and GROUND, on M9 only
camera bus                       no M7 shape within a window, at least one M7 strip
strip rule width                 ``DESIGNRULEWIDTH 0.032`` on the M7 obstruction
rest of M7                       obstructed over the block's height outside the windows
model names                      the design's name with ``_ss`` and ``_ff``
model arcs                       setup and hold at ``s_axis_tdata[0]`` and clk to
                                 ``m_axis_tdata[0]`` present in both, and different
corners                          clk to ``m_axis_tdata[0]`` at FF under 0.8 of SS
================================ ====================================================

``make views-selftest`` corrupts copies of the views in a scratch folder and
requires every check to fail on its bad input: the stock abstract, a missing
M7 strip, strips without their rule width, a supply pin on M8, a fast model equal to the slow one, a tap cell
in the netlist and a missing SDC. It also runs the generators on bad inputs,
which must stop: an M7 layout shape on a track, an M7 layout shape wider
than the minimum, a ``set_driving_cell`` split
over two lines, a SPEF without one loaded net, and extraction on the placed
database, which has no routing.

``VIEWS_ODB`` and ``VIEWS_DIR`` select another database and folder. A stage
database of the flow named there is first brought up to date by make, like
any other prerequisite. On a database without routing,
``VIEWS_PARASITICS=placement`` replaces extraction by placement estimates.
Such views are trial views only, since their parasitics are not extracted.
The placed database still holds the nets that the fanout trees of placement
name like their buffers, which the final stage renames, and the timing model
session stops on them as partly annotated. Trial views are therefore taken
from a copy of the placed database with those nets renamed as in
``flow/final.tcl``.

``DESIGN`` selects the design for every target here, as for the flow, and
each design's files stay in its own build folder.
