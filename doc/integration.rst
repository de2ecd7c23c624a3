MBD integration
===============

The microburst detector (``mbd``) watches the egress queues of one packet pipe,
and when a queue first crosses its rising threshold after an arm it freezes a
history of all queue occupancies and sends it, with the flows that filled the
queue, to the telemetry DMA. It is hardened flat in ASAP7 as one block with 22
SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C).

The chip places eight instances, one per pipe. Each has the traffic manager on
its west edge, the packet pipeline along its south edge, the telemetry DMA on
its east edge and the AHB-Lite interconnect on its north edge. What the ports
do is defined in the MBD interface document, and how the block is built in the
MBD design plan. Figures measured on a layout name their run. Run 021 is the
signed-off layout of release 1.0.1 and run 023 that of release 1.1.1, the
ECO on it: sign-off reads ``SIGNOFF PASS`` on each, and every one of the
project's own checks passes. The rules below are those of the mended RTL of releases 1.0.1
and 1.1.1 (the MBD design review, rows D10 and D11).

Outline
-------

========================  ==============================================================
item                      value
========================  ==============================================================
die                       250.614 x 156.600 um (39,246 um\ :sup:`2`, 1.6:1), fixed since
                          the RTL freeze
core                      248.454 x 154.440 um, 1.08 um inside every die edge
macros                    18 fakeram_256x64 (16 in the ring band in the north-east,
                          2 for the flow log) and 4 fakeregfile_128x64 (sketch), the
                          log and sketch macros against the south core edge
standard cells (run 021)  50,781 cells, 6,949.7 um\ :sup:`2`
signal pins               508, on M4 at the west and east edges and on M5 at the
                          north and south edges
signal routing            M1 to M7
supply pins               VDD and VSS, 23 straps each on M9 over the whole core height
========================  ==============================================================

Pins
----

Every signal pin is one track wide (0.024 um) and 0.192 um deep, touching the
die edge. The floorplan places them evenly over fixed spans of the fixed
outline, so later runs put them at the same places. The positions below were
measured on run 008's final layout, along the edge from the die's lower-left
corner, and give the centre of the first and last pin of each group.

=====  =====  ====================  =====  ===============================================================
edge   layer  span (um)             pitch  ports, in order
=====  =====  ====================  =====  ===============================================================
west   M4     y 2.316 to 154.284    0.59   ``occ_valid``, ``occ_row[0:2]``, ``occ_data[0:255]``,
                                           south to north
north  M5     x 2.268 to 46.236     0.50   ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans[0:1]``,
                                           ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_haddr[0:11]``,
                                           ``ahb_hwdata[0:31]``, ``ahb_hready``, ``ahb_hrdata[0:31]``,
                                           ``ahb_hreadyout``, ``ahb_hresp``, ``irq``, west to east
north  M5     x 48.012, 50.988             ``clk_fab``, ``rst_core_n``
north  M5     x 125.292                    ``clk_core``, at the middle of the edge
south  M5     x 52.764 to 82.188    0.55   ``dsc_valid``, ``dsc_hash[0:31]``, ``dsc_queue[0:6]``,
                                           ``dsc_len[0:13]``, west to east
south  M5     x 211.164 to 248.076  1.06   ``scan_en``, ``test_mode``, then ``scan_in[i]`` and
                                           ``scan_out[i]`` in turn for *i* = 0 to 16, west to east
east   M4     y 2.508 to 66.876     0.97   ``exp_ready``, ``exp_valid``, ``exp_last``, ``exp_data[0:63]``,
                                           south to north, below the ring band
=====  =====  ====================  =====  ===============================================================

``ahb_htrans[0]`` has a pin but no load, because only ``HTRANS[1]`` tells a
transfer from IDLE or BUSY. The chip may connect it or tie it.

Clocks and port timing
----------------------

The two clocks are asynchronous to each other, and every crossing between them
inside the block ends on a two-stage synchronizer. Insertion below is the
latest rising edge at a flop or SRAM clock pin, counted from the block's clock
pin with the constraints' derates.

========  ========  =======  ============  ==================  =======================
clock     function  shift    uncertainty,  insertion SS / FF,  port registers SS / FF,
                             setup / hold  run 021             run 021
========  ========  =======  ============  ==================  =======================
clk_core  1.0 GHz   100 MHz  30 / 10 ps    347.6 / 239.2 ps    304.2 to 339.8 /
                                                               204.5 to 232.2 ps
clk_fab   400 MHz   100 MHz  75 / 10 ps    317.2 / 207.6 ps    314.1 to 317.2 /
                                                               204.2 to 207.6 ps
========  ========  =======  ============  ==================  =======================

The neighbours on every edge are built to 350 ps of insertion at SS, and mbd
to at most 350 ps, so the chip must bring each clock to the clock pins of
every mbd instance and of its neighbours with the same latency.

The port budgets below give the neighbour's share of the period (the SDC's
``-max`` input or output delay, with ``-min`` 0). The rest, less the
uncertainty, is mbd's. Every input is taken as driven by a BUFx2_ASAP7_75t_R
and every output as loaded with 4 fF, so the chip must drive each input at
least that strongly and keep each output's wire and load within 4 fF.

===================  =====  ========  ====  =============  ==============  ==================================
interface            edge   clock     dir   outside (ps)   mbd (ps)        ports
===================  =====  ========  ====  =============  ==============  ==================================
occupancy rows       west   clk_core  in    400            600             ``occ_valid``, ``occ_row``,
                                                                           ``occ_data``
descriptors          south  clk_core  in    550            450             ``dsc_valid``, ``dsc_hash``,
                                                                           ``dsc_queue``, ``dsc_len``
export ready         east   clk_core  in    450            550             ``exp_ready``
export stream        east   clk_core  out   450            550             ``exp_valid``, ``exp_last``,
                                                                           ``exp_data``
AHB inputs           north  clk_fab   in    1,000          1,500           ``ahb_hresetn``, ``ahb_hsel``,
                                                                           ``ahb_haddr``, ``ahb_htrans``,
                                                                           ``ahb_hwrite``, ``ahb_hsize``,
                                                                           ``ahb_hwdata``, ``ahb_hready``
AHB outputs          north  clk_fab   out   1,000          1,500           ``ahb_hrdata``, ``ahb_hreadyout``,
                                                                           ``ahb_hresp``, ``irq``
scan chains 0 to 15  south  clk_core  both  400            600             ``scan_in[15:0]``,
                                            (4,000 shift)  (6,000 shift)   ``scan_out[15:0]``
scan chain 16        south  clk_fab   both  1,000          1,500           ``scan_in[16]``, ``scan_out[16]``
                                            (4,000 shift)  (6,000 shift)
core reset           north  none      in                   1,000 to the    ``rst_core_n``
                                                           synchronizers,
                                                           no hold check
===================  =====  ========  ====  =============  ==============  ==================================

``scan_en`` and ``test_mode`` are static in both modes that sign-off times,
0 in function and 1 in shift, so their own switching is not timed.

Sign-off counts these budgets from our own mean clock arrival at the port
registers, which lies below the neighbours' 350 ps (the MBD design review,
row S1). A register that clocks early launches early into a neighbour that
captures late, which eats the neighbour's hold margin. So ``make port-timing``
(``scripts/port_timing``) times every functional port path again with the
budgets unchanged and the outside edge moved to 350 ps at SS. The neighbours
give no FF figure, so the FF edge is 350 ps scaled by our own tree's FF to SS
ratio, 350 x 239.2 / 347.6 = 240.9 ps on run 021 (238.4 ps on run 010).

.. table:: Worst port slack against the neighbours' edge, run 021 (ps)

   ======  ========  ===  =========================  =====================================================
   corner  clock     dir  setup                      hold
   ======  ========  ===  =========================  =====================================================
   SS      clk_core  in   78.4 (``exp_ready``)       98.4
   SS      clk_core  out  322.4                      61.9 (``exp_last``)
   SS      clk_fab   in   578.8                      107.2
   SS      clk_fab   out  1,228.6                    68.2 (``ahb_hrdata[11]``)
   FF      clk_core  in   256.8                      54.7
   FF      clk_core  out  432.9                      13.0 (``exp_data[14]``, register clocked at 186.9)
   FF      clk_fab   in   725.0                      65.2
   FF      clk_fab   out  1,347.8                    8.8 (``ahb_hrdata[11]``, register clocked at 183.3)
   ======  ========  ===  =========================  =====================================================

Every port path meets setup and hold against the neighbours' edge at both
corners. The output registers clock at about 182 to 191 ps at FF and drive
the pins through an inverter and a buffer, so the flow puts delay on the
``exp`` and AHB outputs. Its constraints give them 58 ps of hold margin,
counted from their reference register's early arrival at FF, which in run
010 lay 50 to 55 ps before the neighbours' edge (the MBD design plan, section
Clocks and resets). Run 010, with 36 ps counted from the mean, missed hold at
FF on 67 outputs by up to 11.9 ps. The margin that is left, 8.8 ps on
``ahb_hrdata[11]`` at FF, is what the chip may lose on these outputs to its
own clock skew between an mbd instance and its neighbour.

Capture window
--------------

The time that a full ring covers is set by ``DECIM`` (the MBD interface
document, section Arming, sweeps and samples) and by the grade's
``clk_core`` period.

.. table:: Capture window of a full ring, with a row in every cycle

   =======  ========  ===============  ================
   grade    releases  clk_core period  window (us)
   =======  ========  ===============  ================
   1.0 GHz  1.0, 1.1  1,000 ps         1.02 to 65.5
   1.1 GHz  1.2       908 ps           0.93 to 59.5
   =======  ========  ===============  ================

Resets
------

Both resets are active low. Every register uses a synchronous reset, since no
ASAP7 scan flop has an asynchronous one, so both clocks must run while a
reset is asserted. ``rst_core_n`` is asynchronous and passes a two-stage
synchronizer on ``clk_core`` to make the core reset, and another on
``clk_fab`` so that the AHB side knows when the core is in reset.
``ahb_hresetn`` is the synchronous reset of the AHB side as it stands, so it
must be released in step with ``clk_fab`` as AHB does, and it also passes a
two-stage synchronizer on ``clk_core``. The register request and acknowledge
toggles between the two domains are cleared only while each side sees the
other in reset, and only once the other side is sure to see the reset that
covers the change (the MBD design review, rows D1 and D11).

At power-up the chip must do the following:

1. Start both clocks.
2. Assert ``ahb_hresetn`` together with or before ``rst_core_n``.
3. Hold both low together for at least 8 ``clk_fab`` cycles (20 ns).
4. Release ``ahb_hresetn`` synchronously to ``clk_fab`` and ``rst_core_n`` at
   any time, in either order.

The second step is needed because with ``rst_core_n`` alone the AHB bridge is
never reset. In the four-state reset simulation of run 008's netlist
(``make reset-sim``, case core), ``ahb_hreadyout`` and ``ahb_hresp`` stayed
unknown throughout, and the export outputs went unknown about ten ``clk_core``
cycles after the core reset ended, when the unknown request toggle reached the
register file. With both resets asserted (case both), every control and data
output was known from the reset to the end of the run, with ``exp_valid`` 0,
``ahb_hreadyout`` 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0 and ``irq`` 0.

The minimum length of each reset is 8 ``clk_fab`` cycles (20 ns), whether it
is asserted alone or with the other (the MBD interface document, section
Resets). The core reset itself becomes active at the second ``clk_core`` edge
that samples the pin low, but a request toggle already in flight takes up to 6
``clk_fab`` cycles to be seen and absorbed, and the acknowledge toggle that the
core clears in its reset reaches the AHB side up to 18.5 ns after
``rst_core_n`` falls. 8 cycles cover both. The reset
simulation held ``rst_core_n`` low for 21 ``clk_core`` edges (8 ``clk_fab``
edges) and ``ahb_hresetn`` for 9 ``clk_fab`` edges.

Once the block has been reset as above, either reset may be asserted alone.
The other domain keeps running, and no register request is lost or repeated.

.. table:: Ports during a reset of one domain

   ===============  =====================================================================
   asserted         seen at the ports
   ===============  =====================================================================
   ``rst_core_n``   ``exp_valid`` is low from the cycle after the core reset becomes
                    active, and rows and descriptors are ignored. An AHB transfer
                    pending when the AHB side sees the core reset, and every new one,
                    ends with the two-cycle ERROR response. ``irq`` goes to 0 three
                    ``clk_fab`` edges after the core's interrupt register clears.
   ``ahb_hresetn``  From the first ``clk_fab`` edge with the pin low, ``ahb_hreadyout``
                    is 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0 and ``irq`` 0. The core keeps
                    taking rows and descriptors and sending the frame, and performs no
                    new register request.
   ===============  =====================================================================

``irq`` is a ``clk_fab`` output, but it follows the core side. It is the
core's interrupt register passed through two ``clk_fab`` stages and
registered again, so it lags that register by three ``clk_fab`` edges. An AHB
reset holds it at 0 only while asserted, and it means something only after a
core reset. The ``scan_out`` pins carry the last flop of each chain, which may
have no reset, so they can be unknown in functional use.

Scan
----

Every flop except the 12 synchronizer stages is an SDFH scan flop, stitched
by location into 17 chains that never mix clocks. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``.

=========================  ==============================================  ================
pin                        shift                                           functional
=========================  ==============================================  ================
``scan_en``                1, so every flop takes SI and every clock gate  0
                           is open (it is their test enable)
``test_mode``              1 for the whole test, so both internal resets   0
                           come straight from the reset pins
``clk_core``, ``clk_fab``  100 MHz each (10 ns), from their pins           1.0 GHz, 400 MHz
=========================  ==============================================  ================

SDFH has only a QN output, so every chain inverts at every flop. Run 021's
chains hold no other inverter, so a chain of odd length returns the pattern
inverted.

.. table:: Chains, run 021

   ================================  ========  =====  ========================
   chains                            clock     flops  scan_out against scan_in
   ================================  ========  =====  ========================
   0, 2, 5, 8, 10, 13                clk_core  433    inverted
   1, 3, 4, 6, 7, 9, 11, 12, 14, 15  clk_core  434    true
   16                                clk_fab   86     true
   ================================  ========  =====  ========================

The chains follow placement, so their lengths and inversions must be read
again from each run's netlist. ``make scan-sim`` (``scripts/scan_sim``) traces
every chain in the final netlist, shifts a random pattern through it at
100 MHz in Icarus and checks that the pattern returns after the chain's length
with the chain's inversion. On run 021's netlist all 17 chains pass (7,024
flops in chains). Capture is not simulated, and no capture mode is
constrained, since sign-off times the functional and shift modes only.

Power
-----

mbd has one supply domain, VDD and VSS (0.7 V at TT, 0.63 V at SS and 0.77 V
at FF). The block's grid, set in ``flow/pdn.tcl``, is as follows.

======  ==============  ==========  ==========  ==============================================
layer   direction       width (um)  pitch (um)  role
======  ==============  ==========  ==========  ==============================================
M1, M2  along the rows  0.018       0.54        cell rails
M4                                              the macros' own supply stripes, tied to M5
M5      vertical        0.12        2.7         mesh, dense enough that every macro sits under
                                                several straps
M6      horizontal      0.288       5.4         mesh
M7      vertical        0.544       10.8        mesh
M8      horizontal      1.6         10.8        straps from the top, VDD and VSS 2.0 um apart
M9      vertical        1.6         10.8        straps, which are the supply pins
======  ==============  ==========  ==========  ==============================================

The supply pins are the 23 VDD and 23 VSS straps on M9. Each runs the core
height, and on run 008 their left edges lie at x = 3.28 + 10.8\ *k* um for
VSS and x = 6.88 + 10.8\ *k* um for VDD, *k* = 0 to 22, with the block in R0.
The block has no other supply pin, no ring and no pin on a lower layer. The
chip's grid must land on every one of these straps, because the block's drop
figures assume that current enters through all of them. It can do so with
vias from the Pad layer through V9 or with M9 straps of its own laid over them
at the same x. With M9 straps on a 10.8 um chip pitch, each instance's x origin
must keep that pitch, and a mirrored instance has a different pattern, which
the chip's grid must follow.

The static drop inside the block is measured with ideal supplies at the 23
pin straps of each net, at TT, with the workload run's power (193.4 mW per
instance on run 021) and every macro taken as active. The limit is 2% on each
rail.

.. table:: Static drop, run 021 (sign-off ``ir``)

   ====  ===============  ============================================
   rail  drop             worst point
   ====  ===============  ============================================
   VDD   1.13% (7.92 mV)  the sketch macro of row 1
   VSS   1.18% (8.26 mV)  the sketch macro of row 1
   ====  ===============  ============================================

Run 008 read 1.92% on VSS at a clock buffer in the row under a ring macro.
Since then the core grid keeps only 0.27 um from the macros, which gives that
row back its M5 vias (the MBD design plan, section Power).

In a hierarchy the levels' drops add. The block's figures start from ideal
pins, so the chip's own drop from its bumps to mbd's M9 straps comes on top,
and the chip must keep its share within the rest of the 2%. On run 021's
figures that rest is 0.87% (6.1 mV) on VDD and 0.82% (5.7 mV) on VSS at TT.

Halos and keep-outs
-------------------

============================  ====================  ==============================================
keep-out                      size                  effect
============================  ====================  ==============================================
die margin                    1.08 um on each edge  no rows and no cells between the die edge and
                                                    the core
macro halo for cells          0.324 um in x,        rows are cut around every macro, and the
                              1.08 um in y          floorplan check fails any cell inside
macro halo for the core grid  0.27 um in y (1.08    the core grid stops there, and the macros take
                              until run 008)        supply from their own M4 stripes
short rows                    under 5 um            removed between back-to-back macros, where no
                                                    strap reaches their rails
placement blockages           none                  none in the database of run 008
============================  ====================  ==============================================

From the chip's side, the abstract blocks M1 to M7 over the whole outline, so
the chip places no cell and routes nothing on those layers inside it. On M8 it
shows only the block's straps and on M9 only the supply pins, so the chip's
router may use M8 and M9 between them. mbd needs no keep-out outside its
outline, and its own cells stay 1.08 um inside, so neighbours may abut it.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/mbd/views/``. From a clean checkout it first runs the flow through
``make final``, and it runs again only when the final layout or its own inputs
change. ``make signoff`` builds them after its sign-off run.

========================================  ==============  ===========================================================
file                                      corner or mode  content
========================================  ==============  ===========================================================
``mbd.gds``                                               the final layout
``mbd.lef``                                               abstract of class BLOCK, 250.614 x 156.6 um, with the 508
                                                          signal pins and the M9 supply pins as in the database,
                                                          obstructions over the whole outline on M1 to M7 and the
                                                          strap shapes on M8
``mbd.v``                                                 netlist without fill, tap and decap cells
``mbd_pg.v``                                              netlist of every cell with its supply pins
``mbd_SS.spef``, ``mbd_FF.spef``          SS, FF          parasitics of the final layout
``mbd_func_SS.lib``, ``mbd_func_FF.lib``  function,       timing model of the ports, late side, each written with that
                                          SS and FF       corner's libraries alone, without port drivers or output
                                                          loads in its arcs: read it with ``read_liberty -max``
``mbd_func_SS_early.lib``,                function,       the same model with each clock-to-output arc at the output's
``mbd_func_FF_early.lib``                 SS and FF       early arrival, for hold: read it with ``read_liberty -min``
``mbd_func.sdc``, ``mbd_shift.sdc``       function,       the block's constraints as the final layout reads them, for
                                          shift           timing ``mbd.v`` with its SPEF
``clock_report.txt``                      SS, FF          insertion, skew, SRAM lead and port-register arrival by
                                                          corner and mode, and each sink class's spread
========================================  ==============  ===========================================================

The models list VDD and VSS as plain pins without arcs, and there is no model
of the shift mode. ``write_timing_model`` analyses the late side only, so it
gives each output one clock-to-output arc, the late one; timed with it alone,
output hold at the top read 5.5 to 23.5 ps optimistic on run 010. The early
models carry the early arrival instead, written by ``scripts/views`` from the
arrivals that the model session measures without derates. ``scripts/views`` checks what it writes: the abstract's
size against the die, every netlist port as a pin at its database shape on the
die edge, VDD and VSS on M9 alone, the obstructions, the models' pins against
the netlist, the GDS's single top cell within the die, and the two SPEF files
being one extraction. ``make views-bad`` must see it reject an abstract that
lost a pin and one with a supply on M8.

``make model-check`` (``scripts/model_check``) holds the timing models to the
flat layout. At SS and FF it times every functional port group twice with the
same constraints, once flat on the final netlist and SPEF and once on a wrapper
that holds mbd as the abstract and the late and early models, and fails a
group in which any port's setup or hold slack differs between the two by more
than 5 ps. Derates are off in the judged comparison, since
``write_timing_model`` leaves them out of the arcs, and the derated difference
is reported beside it. The reset inputs' flat bound is a ``set_max_delay
-ignore_clock_latency`` (the MBD interface document, section Resets), which a
model can't hold: its setup arcs count the capturing register's clock
arrival, so the check adds that arrival to each flat path end's slack before
it compares. At the top, give ``rst_core_n`` and ``ahb_hresetn`` their bound
to the synchronizers from the flat netlist, or read their setup arcs as
including our clock arrival. ``make model-check-bad`` must see it reject a
model whose setup arc on ``dsc_len`` is 50 ps late, and early models that hold
the late clock-to-output arcs. On run 021 every port group lies within 2.6 ps
of flat timing at SS and FF (0.0 ps on the inputs, the resets included), so
the chip may time mbd's ports on the abstract and the two models.

What rests on estimates
-----------------------

* The SRAM macros have one Liberty view, a typical one, for every corner, so
  their delays are the same at SS and FF. The constraints derate them by 0.90
  early and 1.10 late, twice the cells' margin. Every path into or out of a
  macro rests on this, as do the SRAM hold margin and clock lead (run 021:
  47.5 ps ahead of the flop mean at SS, in the plan's 35 to 50 ps) and
  the sketch's read-add-write stage with its macro clock-to-output of about
  240 ps.
* The timing models carry no derate, so the chip's derates apply to their
  arcs, and the doubled SRAM derate inside the block is lost there.
* Of run 021's 193.4 mW, 174.8 mW is macro power, which is only what the
  macros' Liberty states plus 5 mW for each fakeram_256x64 and 3 mW for each
  fakeregfile_128x64, all taken as active. The power and the static drop are
  estimates for that reason, and the workload's activity comes from a run
  without cell delays, so glitch power is left out.
* The macros are the kit's placeholders, whose cells in the GDS are empty, so
  DRC and LVS see nothing inside them. ASAP7 has no antenna rules and no LVS deck,
  so sign-off traced the metal to the cells' pins instead.
* ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
  same extraction.
* The neighbours' FF latency (240.9 ps on run 021) is scaled from our own
  tree, not given by the neighbours.

Release 1.1
-----------

Release 1.1 adds continuous capture (the MBD interface document, section on
continuous capture). For the chip nothing changes at the pins, in the
frame or in any latency: the same 508 signal pins on the same tracks, the
same clocks, resets and scan ports, and the same port budgets. It is made as
an ECO on release 1.0's layout, with no released cell moved and the outline,
pins and pin order kept, which ``signoff/mbd_eco1.toml`` holds to the
released database.

Two points concern the chip's software and the telemetry DMA. A core reset
ends a running export without ``exp_last``, as in release 1.0, but with
continuous capture an export runs most of the time, so the DMA's stream
input must be reset with ``rst_core_n``. And an interrupt handler must clear
``IRQ_STATUS.export_done`` before it reads ``LAST_FRAME``, since the next
frame can end about 200 ns after a frame at the shortest spacing.

The views of release 1.1 are built by ``make views-eco1`` into
``build/mbd_eco1/views/`` and checked like release 1.0's, and ``make
compare-views-eco1`` requires the abstract to equal release 1.0's and
reports how far each timing arc moved. In run 013 the abstract was the same
as release 1.0's (250.614 by 156.6 um, 510 pins, the same obstructions), and
the largest moves of a timing arc were +9.7 ps at SS on the clock-to-output
of ``scan_out[14]`` (a scan output) and -8.3 ps at FF on the setup
constraint of ``rst_core_n``. The chip's port budgets against the
neighbours' edge are checked again on release 1.1's layout by ``make
port-timing-eco1``, which passed, and the boundary models against flat
timing by ``make model-check-eco1``, which passed. Release 1.1 adds 33
registers to the ``clk_core`` tree's leaves: insertion at SS is 346.6 ps
(release 1.0: 345.5 ps) and skew 75.8 ps (75.6 ps), so the edge that the
neighbours see stays within the 350 ps of the plan; worst port setup is
+78.0 ps at SS and worst port hold +8.9 ps at FF (``irq``) against that
edge. The chip integrates release 1.1 in place of release 1.0 with the same
floorplan entry; only the timing views change, within the moves above.

Release 1.1.1, release 1.1's ECO on release 1.0.1's layout, is signed off
(run 023) and takes the place of release 1.1. Its abstract equals release
1.0.1's, so the floorplan entry stays the same; worst port setup is +80.0 ps
at SS (``exp_ready``) and worst port hold +8.8 ps at FF (``ahb_hrdata[11]``)
against the neighbours' edge, and clock insertion at SS is 349.4 ps with
77.0 ps of skew.
