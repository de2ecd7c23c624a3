MBD interface
=============

The microburst detector (MBD) watches the 128 egress queues of one packet
pipe. It compares each queue's occupancy with a rising and a falling
threshold, and on the first rising crossing after it is armed it freezes a
history of up to 128 samples of all queue occupancies, counts which flows fed
the triggered queue, and streams the window, the top contributors and a log of
the queue's descriptors to the telemetry DMA. This page is what is seen at the
ports and registers. It is complete enough to verify from, and the reference
model (model/) follows it cycle by cycle.

Conventions
-----------

Core cycle *n* is the interval between rising edges *n* and *n+1* of
``clk_core``. A value that is on an input pin during cycle *n* is sampled at
edge *n+1*. A register loaded at edge *n+1* shows its new value during cycle
*n+1*. Fab cycles are counted the same way on ``clk_fab``. The two clocks are
asynchronous. Where this page gives a fixed number of cycles between the two
domains, it is counted in the flops of the two-stage synchronizers described
below, so it holds for any phase between the clocks.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``clk_fab``
     - in
     -
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``occ_valid``
     - in
     - core
     - an occupancy row is on ``occ_row`` and ``occ_data``
   * - ``occ_row[2:0]``
     - in
     - core
     - row index; row *r* carries queues 16\ *r* to 16\ *r*\ +15
   * - ``occ_data[255:0]``
     - in
     - core
     - queue 16\ *r*\ +\ *i* occupancy in bits 16\ *i*\ +15:16\ *i*, unsigned
   * - ``dsc_valid``
     - in
     - core
     - a descriptor is on the ``dsc_*`` pins
   * - ``dsc_hash[31:0]``
     - in
     - core
     - flow hash
   * - ``dsc_queue[6:0]``
     - in
     - core
     - egress queue
   * - ``dsc_len[13:0]``
     - in
     - core
     - packet length in bytes
   * - ``exp_valid``
     - out
     - core
     - a frame beat is on ``exp_data``
   * - ``exp_last``
     - out
     - core
     - the beat is the last of the frame
   * - ``exp_data[63:0]``
     - out
     - core
     - frame beat
   * - ``exp_ready``
     - in
     - core
     - the telemetry DMA takes the beat at the next edge
   * - ``ahb_hresetn``
     - in
     - fab
     - AHB reset, active low, released synchronously to ``clk_fab``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fab
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - fab
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - both
     - scan shift enable, also the clock gates' test enable; 0 in use
   * - ``test_mode``
     - in
     - both
     - resets come straight from the pins; 0 in use
   * - ``scan_in[16:0]``
     - in
     - both
     - chain inputs; chains 0 to 15 on ``clk_core``, chain 16 on ``clk_fab``
   * - ``scan_out[16:0]``
     - out
     - both
     - chain outputs; 0 in the RTL, connected by scan insertion

Every output comes straight from a flop. ``scan_en`` and ``test_mode`` must be
0 in functional use, and nothing below applies otherwise.

Resets
------

``rst_core_n`` is asynchronous. It passes a two-stage synchronizer on
``clk_core`` to make the *core reset*, which is a synchronous reset of every
core register. It also passes a two-stage synchronizer on ``clk_fab``, so the
AHB slave knows when the core is in reset. ``ahb_hresetn`` is the synchronous
reset of every fab register as it stands, since AHB releases it in step with
``clk_fab``. It also passes a two-stage synchronizer on ``clk_core``. With
``test_mode`` high, all four reset signals come straight from the pins.

Precisely, with ``S1`` and ``S2`` the two stages: ``S1`` takes the pin and
``S2`` takes ``S1`` at each edge of the receiving clock, and the reset seen
in that domain during a cycle is ``S2 == 0``. So a core reset is active from
the second ``clk_core`` edge at which the pin is sampled low, until the second
edge at which it is sampled high.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - core reset
     - Every core register returns to its reset value: the state machine goes
       to idle, the configuration and interrupt registers go to 0, the
       hysteresis state of every queue goes to 0, the table is invalidated,
       and ``exp_valid`` is low from the cycle after the core reset becomes
       active. Rows and descriptors on the pins are ignored
       in every cycle in which the core reset is active. The read data
       holding register of the AHB bridge keeps its value. SRAM contents are
       not cleared and never reach a port (see the frame).
   * - ``ahb_hresetn``
     - The AHB slave goes idle with ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0
       and ``irq`` = 0 at the first ``clk_fab`` edge with the pin low. A
       transfer in its data phase is dropped. A transfer in the first cycle
       after the release is taken.
   * - both together
     - As both. The request and acknowledge toggles also return to 0, as
       below.

A reset of one domain alone leaves the other domain running, and no request
is lost or repeated by it:

* While the fab side sees the core in reset, a transfer in its data phase
  ends with the two-cycle ERROR response, and every new transfer gets ERROR.
  A write that ends with ERROR in this way may or may not have landed.
* While the core sees ``ahb_hresetn`` low, it performs no request. A request
  whose toggle reached the core before the core saw the reset is performed.
  No write lands twice, and none is performed after the core has seen the
  reset.
* Each side's edge detector follows the other side's toggle while either
  domain is in reset, so no stale toggle is taken as a request or an
  acknowledge once both are out of reset.
* Each side returns its toggle to 0 only while it sees the other domain in
  reset too, and only once the other side is sure to see the reset that
  covers the change: the fab side at the third and each later ``clk_fab``
  edge at which it samples ``ahb_hresetn`` low, and the core once its core
  reset has been active for six ``clk_core`` cycles. Both waits hold for any
  phase between the clocks, a wire of up to 1 ns from either reset pin to
  its synchronizer, and a first synchronizer stage that resolves a cycle
  late. So the change of a toggle in reset is never taken as a request or
  an acknowledge.

The minimum length of each reset is 8 ``clk_fab`` cycles (20 ns), whether it
is asserted alone or with the other. It covers the two worst cases. One is a
toggle already in flight when the reset is seen: one cycle of sampling
uncertainty and two synchronizer stages for the reset to be seen, then two
stages for the toggle to arrive and be absorbed by the edge detector that is
following it, and one cycle for the ERROR response to start, which is 6
``clk_fab`` cycles, or 7 cycles and 1 ns (18.5 ns) with a wire of up to 1 ns
and a first stage that resolves a cycle late. The other is the return of the
acknowledge toggle to 0 in a core reset: the core sees its reset at most 1 ns
and 3 ``clk_core`` cycles after ``rst_core_n`` falls and changes the toggle 6
cycles later, and the change reaches the fab side's detector at most 1 ns and
3 ``clk_fab`` cycles after that, 18.5 ns after the pin falls with
``clk_core`` at 1.0 ns. The fab side sees the core in reset until at least
one ``clk_fab`` cycle after the pin rises, so a reset of 16 ns would do. A
shorter reset than 20 ns is outside this specification.

At power-up both resets must be asserted, ``ahb_hresetn`` no later than
``rst_core_n``, and held together for the minimum length. ``ahb_hresetn`` is
the only reset of the fab registers, the request toggle among them, and the
core takes that toggle through its synchronizer: with ``rst_core_n`` alone,
the fab side keeps its power-up state, and an unknown toggle reaches the core
after its reset ends. Later, each reset may be asserted alone as above.

Register map
------------

The registers live in the core domain. Only word accesses are supported
(``ahb_hsize`` = 2 and ``ahb_haddr[1:0]`` = 0). Any other access gets the
ERROR response and has no effect. Addresses and bits not listed read as 0 and
ignore writes, with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4D42, [15:8] version (1 in release 1.0, 2 in release 1.1),
       [7:0] ``TOP_ENTRIES``
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``ARM``, [1] ``DISARM``; reads as 0
   * - 0x008
     - ``CONFIG``
     - RW
     - [5:0] ``DECIM`` (keep one sweep in ``DECIM``\ +1), [14:8] ``POST``
       (kept samples after the trigger sample), [15] ``AUTO_ARM`` (release
       1.1; reads as 0 and ignores writes in release 1.0)
   * - 0x00C
     - ``STATUS``
     - RO
     - [2:0] state, [3] started, [15:8] valid samples, [31:16] 0
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] trigger, [1] frozen, [2] export done, [3] log overflow
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [3:0], one bit for each cause
   * - 0x018
     - ``TRIG_INFO``
     - RO
     - [6:0] trigger queue, [10:8] trigger row, [22:16] trigger sample, [31:24]
       trigger row mask (while the trigger sweep is open, the rows written
       into it so far)
   * - 0x01C
     - ``LOG_INFO``
     - RO
     - [9:0] log count, [31:16] dropped descriptors (saturates at 65,535)
   * - 0x020
     - ``LAST_FRAME``
     - RO
     - release 1.1 (reads as 0 in release 1.0): [15:0] dropped descriptors of
       the last frame whose export has ended, [31:16] frames whose export has
       ended since the core reset, modulo 65,536
   * - 0x100 + 4\ *n*
     - ``MAP``\ [\ *n*\ ], *n* = 0..15
     - RW
     - profile of queue 8\ *n*\ +\ *j* in bits [4\ *j*\ +2:4\ *j*]
   * - 0x200 + 4\ *p*
     - ``THRESH``\ [\ *p*\ ], *p* = 0..7
     - RW
     - [15:0] rising threshold, [31:16] falling threshold of profile *p*
   * - 0x220
     - ``PROFILE_ENABLE``
     - RW
     - [7:0] trigger enable of each profile

All registers reset to 0 on the core reset. The state codes are 0 idle,
1 clearing, 2 armed, 3 post-trigger, 4 frozen (export running) and 5 done.
``STATUS.started`` is 1 from the row that starts the window until the next
arm or disarm. ``TRIG_INFO``, ``LOG_INFO`` and ``STATUS.valid`` keep the last
window's values until the next arm clears them.

A write lands in the core cycle in which the core performs it (see the AHB
section), and the register has its new value from the next cycle. Writing 1
to ``CTRL.ARM`` in state idle or done starts an arm. Writing 1 to
``CTRL.DISARM`` in state clearing, armed or post-trigger returns to idle.
Every other combination has no effect, so a write with both bits set does
exactly one of them or nothing. A frame that has started is always finished.
Each ``IRQ_STATUS`` bit is set at the edge of its event: trigger at the
grant edge, frozen at the freeze edge, export done at the edge after the one that
ends the last handshake, and log overflow at edge *d*\ +2 for the first dropped
descriptor of cycle *d*. A bit that is set by its event at the edge at which a
write clears it stays set.

Configuration writes take effect on the rows that reach each stage after the
write lands: ``MAP`` at stage 1 and ``THRESH`` and ``PROFILE_ENABLE`` at
stage 2 (see the timing below). ``DECIM`` and ``POST`` are copied at the arm,
so a change while a window runs applies to the next one.

Occupancy rows
--------------

A row is taken in every cycle with ``occ_valid`` high and no core reset. All
128 queues are covered every 8 rows, but any order is accepted. For each
queue of the row, with profile *p* from ``MAP``, the queue's hysteresis bit
*h* (0 after reset) is updated:

* a rising crossing, when *h* = 0 and occupancy >= rise[*p*], sets *h*;
* a falling crossing, when *h* = 1 and occupancy <= fall[*p*], clears *h*.

The hysteresis bits are updated in every state, armed or not. A rising
crossing is eligible to trigger when ``PROFILE_ENABLE[p]`` is 1. Two rows
with the same index in consecutive cycles see each other's updates.

Timing. A row on the pins in cycle *c* is at stage *k* in cycle *c*\ +\ *k*.
It looks up ``MAP`` in cycle *c*\ +1 and ``THRESH`` and ``PROFILE_ENABLE`` in
cycle *c*\ +2, with the values that registers hold in those cycles, and its
trigger decision and its ring write are made at edge *c*\ +5. This is the
fixed decision latency of the block: 5 cycles from the row's arrival.

Arming, sweeps and samples
--------------------------

An arm copies ``DECIM`` and ``POST``, clears ``TRIG_INFO``, ``LOG_INFO`` and
the valid sample count, and enters clearing in the cycle after the write
lands. Clearing lasts exactly 128 cycles. It zeroes every sketch counter and
invalidates every table entry. The state is then armed, but the window starts
only at the first row with index 0 whose stage 4 falls in the armed state.
From that row on (``STATUS.started``), rows are written to the ring and can
trigger.

A *sweep* is a run of rows with different indices, in any order. Cycles
without a row do not break a sweep, but a row whose index the sweep already
holds does, and starts the next sweep. A sweep is *whole* when it holds all
eight indices; the row that makes it whole ends it, and the next row starts
the next sweep. So rows that come in the same order in every 8 form a whole
sweep of every 8 rows from the start of the window. A sweep's rows are
written into the ring slot at the sample pointer (128 slots, pointer 0 after
the arm), each row at its own index. A whole sweep becomes a *sample* if it
is kept: the pointer then moves to the next slot (modulo 128) and the valid
sample count rises by one, up to 128. An incomplete sweep is never a sample,
except the trigger sweep below, and its slot is written over by the next
sweep.

Decimation keeps one whole sweep in every ``DECIM``\ +1. A phase counter is 0
at the start of the window. A whole sweep that is not the trigger sweep is
kept when the phase is 0, and every such sweep, kept or not, moves the phase
to phase+1, or to 0 after ``DECIM``.

The ring holds 128 samples of eight rows, 1,024 rows in all. With a row on
the pins in every cycle a sweep takes 8 cycles, so a full ring spans
128 x 8 x (``DECIM``\ +1) core cycles, which is 1,024 at ``DECIM`` 0 and
65,536 at ``DECIM`` 63. Cycles without a row and broken sweeps make the span
longer.

The trigger. In the armed state, once started, the rising crossings that are
eligible in a row at stage 4 go to a round-robin arbiter over the 16 lanes.
Lane *i* of row *r* is queue 16\ *r*\ +\ *i*. The arbiter grants the first lane
with a crossing at or after its pointer, in ascending order with wrap-around,
and the pointer moves to the lane after the granted one. The pointer is 0
after reset and is kept across windows. At the grant edge the state becomes
post-trigger, and the trigger queue, the trigger row and the trigger sample
(the current slot) are recorded. Later crossings are not granted until the
next arm.

The trigger sweep is the sweep that holds the trigger row: the run of rows
with different indices, written into the trigger slot, that contains it. Its
row mask has a bit set for the index of each row of that run. The trigger
sweep is always kept, and it is closed as the trigger sample at whichever
comes first:

* the row that makes it whole, or
* the next row that breaks it, which then starts a new sweep in the next slot.

Closing it moves the pointer and counts a sample like any kept sweep, and
sets the phase to 1, or to 0 when ``DECIM`` is 0, so decimation restarts from
the trigger sample. The row mask is 0xFF when the trigger sweep is whole.
Rows outside the mask are exported as zero.

The window freezes at the edge at which the ``POST``-th kept sample after the
trigger sample is closed, or at the closing of the trigger sample itself when
``POST`` is 0. From the next cycle the state is frozen, no row is written,
and the frame is sent. When the trigger sample is closed by a row that breaks
it and this closing is also the freeze, that row is not written either, since
the next slot holds the oldest exported sample. The hysteresis bits keep following the rows.

A trigger on the row that makes its sweep whole, with ``POST`` 0, closes the
window at the grant edge, so the state goes from armed to frozen and no
descriptor is counted.

Descriptors and the contributor table
-------------------------------------

A descriptor is taken in every cycle with ``dsc_valid`` high and no core
reset. A descriptor on the pins in cycle *d* is *counted* when the state is
post-trigger in cycle *d*\ +1 and ``dsc_queue`` equals the trigger queue. So
with the trigger row on the pins in cycle *c*, the first descriptors that can
count are those of cycle *c*\ +4, and with the closing row of the window in
cycle *f*, the last are those of cycle *f*\ +3. Descriptors already counted
complete their updates after the freeze.

The count sketch has four rows *i* = 0..3 of 256 counters of 32 bits, zeroed
by clearing. With B0 to B3 the bytes of the hash (B0 = bits 7:0) and rotl8 an
8-bit left rotation, row *i* uses the counter at index

    h\ *i* = B0 xor rotl8(B1, *i*) xor rotl8(B2, 2\ *i* mod 8) xor rotl8(B3, 3\ *i* mod 8).

A counted descriptor adds ``dsc_len`` to its four counters (modulo
2\ :sup:`32`). Its counters are written 4 cycles after it is sampled, within
the 5-cycle limit, and every counted descriptor sees the updates of every
earlier one. Its *estimate* is the minimum of its four counters after the
addition.

The table has ``TOP_ENTRIES`` entries, each with a valid bit, a hash and a
32-bit count, and is updated in cycle *d*\ +5 for a descriptor sampled at
edge *d*\ +1. The table state of cycle *t* is what the table holds during
cycle *t*. In cycle *d*\ +5:

1. If a valid entry holds the hash, its count becomes the estimate.
2. Otherwise, if some entry is invalid, the lowest-numbered invalid entry
   takes the hash and the estimate, and becomes valid.
3. Otherwise the *candidate* is replaced by the hash and the estimate if the
   estimate is greater than the candidate's count.

The candidate comes from a three-stage pipeline, so in cycle *t* it is the
entry with the smallest key in the table state of cycle *t*\ -3, where the key
is the count of a valid entry and 0 for an invalid one, and the lowest index
wins a tie. The count compared in step 3 is that key. So two descriptors a
cycle apart can both replace the same entry, and the second one wins.

The flow log holds the first 512 counted descriptors of a window, each as
the hash, the length and the cycle offset: the number of cycles from the
first post-trigger cycle to cycle *d*\ +1, saturating at 262,143. So a
descriptor of cycle *c*\ +4 has offset 0. Later counted descriptors only
raise the dropped count. The first one sets ``IRQ_STATUS.log_overflow``. The
log count and the dropped count take a descriptor of cycle *d* at edge
*d*\ +2, so ``LOG_INFO`` shows it from cycle *d*\ +2.

The frame
---------

Beats, in order:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - part
     - beats
     - content
   * - header
     - 1
     - see below
   * - samples
     - 32 for each valid sample
     - valid samples oldest first; in each, rows 0 to 7 and in each row bits
       63:0, 127:64, 191:128 and 255:192
   * - table
     - ``TOP_ENTRIES``
     - entry 0 first: [31:0] count, [63:32] hash; an invalid entry is 0
   * - log
     - log count
     - entry 0 first: [31:0] hash, [45:32] length, [63:46] offset

``exp_last`` is high on the last beat. The valid samples are the last
``min(kept samples, 128)`` samples of the window, and the trigger sample is
always among them. In the trigger sample, rows outside the row mask are 0.
No beat carries SRAM content from before the arm.

.. list-table:: Header
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [6:0]
     - trigger queue
   * - [9:7]
     - trigger row
   * - [16:10]
     - trigger sample (ring slot)
   * - [24:17]
     - valid samples, 1 to 128
   * - [30:25]
     - ``DECIM`` of the window
   * - [37:31]
     - ``POST`` of the window
   * - [47:38]
     - log count, 0 to 512
   * - [53:48]
     - ``TOP_ENTRIES``
   * - [61:54]
     - trigger row mask
   * - [63:62]
     - 0

The oldest valid sample is in slot (pointer - valid samples) modulo 128, with
the pointer as it stands at the freeze. A frame with 128 samples, 32 table
entries and a full log has 4,641 beats.

Beat timing. The frame is issued one beat per cycle, starting in the first
frozen cycle, subject to a credit of 8: a beat may be issued in
cycle *i* when fewer than 8 beats have been issued before cycle *i* and not
yet taken by a handshake before cycle *i*. A handshake is a cycle with
``exp_valid`` and ``exp_ready`` both high. Beat *n* issued in cycle
*i*\ :sub:`n` is on the port from cycle
max(*i*\ :sub:`n` + 6, *h*\ :sub:`n-1` + 1), where *h*\ :sub:`n-1` is the
handshake cycle of beat *n*\ -1, and stays there until its own handshake.
``exp_valid`` is low in every other cycle. So with ``exp_ready`` held high,
the frame runs at one beat per cycle. At the edge after the one that ends the
last handshake, the state becomes done and ``IRQ_STATUS.export_done`` is
set.

AHB-Lite slave
--------------

A transfer is taken at fab edge *a* when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` were high in cycle *a*\ -1 (its address phase). Its data phase
begins in cycle *a*, and ``ahb_hreadyout`` is low from cycle *a* until the
response.

* ERROR, when the access is not a word access, or the fab side sees the core
  in reset in cycle *a*\ -1: ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1 in
  cycle *a*, then ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 1 in cycle *a*\ +1.
* Otherwise the request is sent: at edge *a*\ +1 the write data is captured
  and the request toggle changes, unless the fab side sees the core in reset
  in cycle *a*, in which case nothing is sent and the ERROR response follows.
  The core samples the toggle through two stages (R1, R2) and keeps an edge
  detector D that takes R2 at each edge. In the core cycle in which R2
  differs from D, the core performs the request: a write lands, or a read
  captures the register into the holding register, and the acknowledge
  toggle changes at the end of that cycle. The fab side samples it through
  two stages (A1, A2) with its own detector E. In the fab cycle in which A2
  differs from E, ``ahb_hrdata`` takes the holding register, and from the
  next cycle ``ahb_hreadyout`` is 1 with ``ahb_hresp`` = 0 (OKAY), which ends
  the transfer. ``ahb_hreadyout`` stays 1 while no transfer is pending.

Requests are not performed while the core is in reset or sees
``ahb_hresetn`` low, and acknowledges are ignored while the fab side sees the
core in reset. A transfer in its data phase when the fab side first sees the
core reset ends with ERROR, the two cycles starting in the next cycle. The
address and direction of a request are captured at edge *a* and its write
data at edge *a*\ +1. They are held until the next transfer is taken and
have no reset, so a fab reset never changes them under a request in flight.

``ahb_hrdata`` is 0 in every cycle other than a read's OKAY cycle. ``irq``
is the OR of the enabled ``IRQ_STATUS`` bits, registered in the core at the
edge after the bits change, passed through two ``clk_fab`` stages and
registered again, so it follows that core register by three fab edges.

Where requests meet
-------------------

* Only one AHB transfer is in flight, so register writes are performed in
  order, and a read returns the value after every earlier write.
* An arm and a trigger cannot meet, since an arm is taken only in idle or
  done.
* A disarm in the same cycle as a trigger grant or a freeze: the disarm wins
  and the state is idle from the next cycle. No frame is sent. ``TRIG_INFO``,
  the arbiter pointer and the trigger and frozen bits of ``IRQ_STATUS`` still
  record the grant or freeze.
* A disarm at a row's decision edge: a sample that the row closes still
  counts in ``STATUS.valid``, and ``STATUS.started`` reads 0 from the next
  cycle.
* A configuration write and a row at the lookup stage in the same cycle: the
  row uses the old value.
* An ``IRQ_STATUS`` clear and the event that sets the bit in the same cycle:
  the bit stays set.
* The ring's single port is used by rows until the freeze and by the export
  after it, never both.
* The sketch's read and write ports can address one counter in the same
  cycle. The design forwards the newer sum, and the result is as if every
  descriptor were applied in order.

Continuous capture (release 1.1)
--------------------------------

Release 1.1 adds continuous capture. Nothing changes at the ports, in the
frame format or in any latency above; the changes are ``CONFIG.AUTO_ARM``,
the register ``LAST_FRAME`` and ``ID.version``, which reads 2. Release 1.0
behaves as if ``AUTO_ARM`` were 0 and has no ``LAST_FRAME``.

The re-arm. In every cycle in which the state is done and ``AUTO_ARM`` is 1,
the block arms exactly as a write of ``CTRL.ARM`` that lands in that cycle
would: it copies ``DECIM`` and ``POST`` as the registers hold them in that
cycle, clears ``TRIG_INFO``, ``LOG_INFO`` and the valid sample count, and the
state is clearing from the next cycle. With ``AUTO_ARM`` held at 1, the state
is done for exactly one cycle, the *done cycle*: it is entered at the edge
after the one that ends the last handshake of the frame (the edge that sets
``IRQ_STATUS.export_done``), and the re-arm is made in it, so the done cycle
and the cycle of the re-arm are the same cycle. When ``AUTO_ARM`` becomes 1
while the state is already done, the re-arm is made in the first cycle in
which the register reads 1, which is the cycle after the write lands. A
window that is disarmed never reaches done, so it is not re-armed; nor is
the idle state after reset.

``LAST_FRAME``. At the edge at which the state becomes done (frozen to done),
``LAST_FRAME[15:0]`` is loaded with the dropped-descriptor count of the
frame that has just ended (``LOG_INFO[31:16]`` as it stands in the last
frozen cycle, saturated at 65,535 as there), and ``LAST_FRAME[31:16]`` with
its own value plus 1, modulo 65,536. So the first frame after the core reset
reads 1, and the 65,536th reads 0. The register holds until the next such
edge, whatever ``AUTO_ARM`` is. The descriptors that a frame counts are all
in ``LOG_INFO`` before its last frozen cycle, since the export takes more
cycles than the descriptor path.

What software sees. ``IRQ_STATUS.export_done`` is set at the edge that
enters the done cycle, as in release 1.0, and ``irq`` follows the core's
interrupt register by three ``clk_fab`` edges. With ``AUTO_ARM`` set, the
re-arm clears ``TRIG_INFO`` and ``LOG_INFO`` at the edge after the done
cycle, before any handler can read them: a read performed after that edge
shows the next window (trigger fields 0 until its trigger, log and dropped
counts of its own descriptors). Software takes the trigger fields and the
log count of a frame from its header, and its dropped count and its number
from ``LAST_FRAME``, read in one access, before the next frame ends.
``STATUS.state`` reads 5 only in the done cycle and 1 (clearing) after it.

Frames can follow each other closely. With *N* beats in a frame, the next
done cycle comes at least 138 + *N* cycles after a done cycle: 128 cycles of
clearing, 3 cycles from the first armed cycle to the earliest freeze (a
trigger on a row 0 whose sweep is broken by the next row, with ``POST`` 0),
and the export with its 7 cycles of pipeline. The shortest frame has 65
beats, so ``LAST_FRAME`` can be overwritten 203 cycles (203 ns) after it is
loaded. A handler that reads it later than the next done cycle loses that
frame's dropped count, and the frame number tells how many frames were
missed. The handler order is fixed by that: first clear
``IRQ_STATUS.export_done``, then read ``LAST_FRAME``. A frame that ends after
the clear sets the bit again, since an event wins over a clear at the same
edge, so ``irq`` rises again, and an unchanged frame number means no new
frame. The other order loses the interrupt of a frame that ends between the
read and the clear.

Stopping continuous capture takes two writes in this order: ``AUTO_ARM`` to
0, then ``CTRL.DISARM``. When the disarm lands, the state decides what
follows: clearing, armed or post-trigger return to idle, frozen sends its
frame and stays in done, and done stays there. The other order can leave
the block armed, because a disarm that lands while frozen or in the done
cycle has no effect and the re-arm follows it.

A core reset ends a frame whose export is running without ``exp_last``, as in
release 1.0, so the receiver of the stream must be reset with
``rst_core_n`` too. After a core reset software finds ``AUTO_ARM`` reading 0
and the frame number restarted, and sets the block up again.

Writes to ``CONFIG`` must give 0 in the bits that the register map does not
list. Release 1.0 ignored bit 15, so a driver written for it that sets the
bit starts continuous capture on release 1.1.

Where requests meet the re-arm:

* A ``CTRL.ARM`` write that lands in the done cycle, with ``AUTO_ARM`` 1:
  one arm, the same as the re-arm alone.
* A ``CTRL.DISARM`` write that lands in the done cycle has no effect, as in
  state done in release 1.0, and the re-arm is made. A disarm that lands in
  a later cycle, while clearing, armed or post-trigger, returns to idle as
  usual; with ``AUTO_ARM`` still 1, idle is not re-armed.
* ``AUTO_ARM`` written to 0 in a write that lands while the export runs
  (frozen), up to the last frozen cycle: the register is 0 in the done cycle,
  no re-arm is made, and the state stays done until a ``CTRL.ARM`` write.
  ``LAST_FRAME`` is still loaded.
* ``AUTO_ARM`` written to 0 in a write that lands in the done cycle: the
  register is still 1 in that cycle, so the re-arm is made; the window that
  it starts is not re-armed at its end.
* A ``CONFIG`` write that lands in the done cycle: the re-arm copies the old
  ``DECIM`` and ``POST``, and the new values apply from the window after.
* A read of ``LAST_FRAME`` performed in the last frozen cycle, the cycle that
  ends with the load edge, returns the previous frame's values; one performed
  in the done cycle or later returns the new ones.
* A core reset clears ``AUTO_ARM`` and ``LAST_FRAME`` with every other
  register, and stops a running export as in release 1.0; the frame count
  starts again from 0.
