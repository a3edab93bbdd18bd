Run 20, two-lane RTL
====================

The two-lane derivative was first simulated as it stands, with the top at
LANES = 2 and every other module from release 1.1. Its lanes keep their pitch
of 84 cycles per antenna job on every run, so the lanes alone give 168 cycles
per PRB-slot. The combiner does not. Both lanes drain in the same cycles, and
the combiner's read of the four correlation stores is granted only in a cycle
with no lane write, one read every four cycles. On the worst legal page (128
format 1 resources, 20, 36, 36 and 36 in PRBs 2 to 5) its reads were refused
in 1,056 cycles and the first results of consecutive PRBs came 183, 267 and 193
cycles apart, which gave 215 cycles per PRB-slot and 1,384 cycles of latency.

On the workload the latency was 1,259 cycles, within the limit of 1,300. The
tail after the last job was measured in its parts with a trace monitor bound
into the bench (``tb/trace_2l.sv``). Two parts were waiting rather than work.
The threshold product of PRB 5 was formed only when its first resource reached
the combiner, which put the product engine's 18 cycles before the first
result. The result buffer then wrote each word into its SRAM and read it back,
9 cycles from push to output for the last word.

First changes
-------------

The derivative has its own copies of two modules, listed in its design
description in place of release 1.1's.

* ``rtl_2l/mrc_detect.sv`` reads format 1 entries in any cycle without a lane
  write and keeps their data in the entry queue, which is 16 entries deep. The
  halves take one entry every four cycles, straight from the store when the
  entry lands in that cycle. The combiner also counts each PRB's noise reports
  and forms the PRB's threshold product as soon as the fourth is in, before
  its first read.
* ``rtl_2l/result_buffer.sv`` passes a word straight to the output register
  when no older word is held, instead of writing it to the SRAM and reading it
  back.

The lanes, the sequencer and the 14 SRAMs are unchanged.

Tail of the workload's slot 0, before and after:

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - Last grid write to the lanes' first job
     - 4
     - 4
   * - First job to last job (11 jobs of 84)
     - 924
     - 924
   * - Last job to its last drain write
     - 151
     - 151
   * - Last drain write to the first command of PRB 5
     - 2
     - 2
   * - First command to first result of PRB 5
     - 29
     - 11
   * - First to last result of PRB 5 (36 results)
     - 140
     - 140
   * - Last result to its output
     - 9
     - 1
   * - Total (bench latency)
     - 1,259
     - 1,233

Trace lines of slot 0 (cycles as the bench numbers them), before:

.. code-block:: text

   TRACE 2117 job lane 0 prb 5 ant 1 users 36
   TRACE 2268 drain_done lane 0 prb 5 ant 1
   TRACE 2270 f1_command prb 5 index 62
   TRACE 2299 push type 0 slot 0 prb 5 index 62
   TRACE 2439 push type 0 slot 0 prb 5 index 97
   TRACE 2442 buffer_write type 0 slot 0 prb 5 index 97
   TRACE 2448 output type 0 slot 0 prb 5 index 97

and after:

.. code-block:: text

   TRACE 2117 job lane 0 prb 5 ant 1 users 36
   TRACE 2268 drain_done lane 0 prb 5 ant 1
   TRACE 2270 f1_command prb 5 index 62
   TRACE 2281 push type 0 slot 0 prb 5 index 62
   TRACE 2421 push type 0 slot 0 prb 5 index 97
   TRACE 2422 output type 0 slot 0 prb 5 index 97

Figures of the first changes
----------------------------

Each run was built from the derivative's file list in Verilator as the bench's
user guide describes and run once for each plusarg entry of the design
description, with ``+period_ns=8.138``. The pitch and latency are the bench's
``FIGURE prb_slot_cycles`` and ``FIGURE f1_latency_cycles`` lines, which
sign-off takes from the workload run. The last three runs use the case
folders ``worst_page``, ``late_list`` and ``prb4_2l`` from the case generator,
copied unchanged into ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - PASS, 168, 1,259
     - PASS, 168, 1,233
   * - apply_race,stall
     - PASS, 168, 1,260
     - PASS, 168, 1,233
   * - backpressure
     - PASS, 115, 507
     - PASS, 115, 481
   * - bist
     - PASS, 168, 1,259
     - PASS, 168, 1,233
   * - f1_shifts,delay
     - PASS, 193, 1,323
     - PASS, 167, 1,233
   * - f2_full,scramble
     - PASS, 170, 1,229
     - PASS, 171, 1,203
   * - dtx_full,s_odd
     - PASS, 185, 1,260
     - PASS, 167, 1,233
   * - tags,page_loss
     - PASS, 168, 1,288
     - PASS, 168, 1,261
   * - reset_core
     - PASS, 168, 1,260
     - PASS, 168, 1,233
   * - reset_ring
     - PASS, 168, 1,260
     - PASS, 168, 1,233
   * - test_mode
     - PASS, 169, 1,260
     - PASS, 168, 1,233
   * - prb4
     - PASS, 174, 1,260
     - PASS, 170, 1,233
   * - worst_page
     - PASS, 215, 1,384
     - PASS, 174, 1,233
   * - late_list
     - PASS, 182, 1,289
     - PASS, 179, 1,262
   * - prb4_2l
     - PASS, 193, 738
     - PASS, 175, 603

On the worst page the first results of PRBs 3, 4 and 5 now come 168 cycles
apart, and the refused read cycles fell from 1,056 to 408 with no loss of
pitch. Its figure stays at 174 because PRB 2 has 20 resources and drains 16
cycles sooner than the 36-resource PRB 3, so the first gap of each slot is 183
or 184 cycles. The lanes' jobs are 84 cycles apart throughout that run. A
queue of 8 entries instead of 16 gave 178 on the worst page and 1,247 cycles
of latency.

The late list stalls the lanes, as the plan's review expected. In every slot
of ``late_list`` the first job of the PRB with the long list starts 113 cycles
after the job before it instead of 84, because its list can be walked into a
list bank only after the bank of the PRB two before it is free. That PRB-slot
takes 197 cycles, and the run's figure is 179 after the combiner change. A
third list bank per lane is therefore called for by this measurement.

Combiner start on the last drains
---------------------------------

After the first changes the worst page gave 174 cycles per PRB-slot. The
combiner still waited for a PRB's four drains to end, so a PRB's first result
came a drain length after its last job started. PRB 2 of the worst page has 20
resources and PRB 3 has 36, so the first gap of each slot was 183 or 184 cycles and
the later ones 168, while the lanes' jobs stayed 84 cycles apart.

The combiner now starts a PRB while its last drains write the stores. The
sequencer sends a PRB's format 1 commands once its first drains (antennas 0
and 2) have ended instead of all four. A queued entry takes the value of an
antenna straight from the lane's write port when that store is written at the
entry's address, and it reads from the SRAMs only the antennas it has not
taken. A store read is granted when none of the stores it names takes a lane
write in that cycle, so antennas 0 and 2 are read while the lanes write
antennas 1 and 3. The combiner keeps its own record of the drains that have
ended and never reads an antenna from a store before that antenna's drain has
ended. An entry whose write was missed (the queue was full, or the command came
after the write) reads those antennas from the stores after the drain.

The derivative now has its own copies of ``sequencer.sv`` (the command
release), ``mrc_detect.sv`` (write capture, read masks) and
``pucch_detector.sv`` (read grant per store and the write port to the
combiner).

Every gap between the first results of consecutive format 1 PRBs is now 168
cycles on ``workload`` and ``worst_page``, in every slot. The first result of
each PRB comes 126 cycles after its last job starts, whatever its number of
resources. First outputs of slot 0 of ``worst_page``, from the trace:

.. list-table::
   :header-rows: 1

   * - PRB
     - Resources
     - Committed
     - This run
   * - 2
     - 20
     - 1,906
     - 1,883
   * - 3
     - 36
     - 2,089 (183 later)
     - 2,051 (168 later)
   * - 4
     - 36
     - 2,257 (168 later)
     - 2,219 (168 later)
   * - 5
     - 36
     - 2,425 (168 later)
     - 2,387 (168 later)

The bench prints 169, not 168, for an even pitch of exactly 168. The figure is
formed as ``longint'(pitch_sum / pitch_count + 0.5)``, and a conversion from
real to integer rounds to the nearest value, so a mean of exactly 168.0
becomes 169. A small Verilator program printed 169 for 168.0 and 168 for
167.75. The committed RTL printed 168 on ``workload`` only because its mean
there was 167.75 (gaps 150, 168, 168 and 185, set by the numbers of resources
of the PRBs). No change to the combiner can bring a mean below 168 while the
lanes take 168 cycles per PRB-slot, other than delaying the first PRBs of a
slot, which was not done. The bench is locked, so this is left to its owner.
Until the rounding is corrected, ``make two-lane-bench`` fails on the worst
page with 169, and the workload figure that sign-off reads is also 169.

Third list bank
---------------

Each lane now has three resource list banks instead of two, and PRB p uses
bank p mod 3. A bank is still freed when its PRB is complete in the stores,
so the list of PRB p can be walked once PRB p minus 3 is complete. The walk
ahead of the next page still fills bank 0 for its PRB 0. The derivative has
its own copies of ``lane_list.sv`` (36 more entries of 6 bits) and
``corr_lane.sv`` (bank numbers of 2 bits), and ``sequencer.sv`` keeps the
parameters of three banks.

Lane 0's jobs in slot 0 of ``late_list``, cycles after the lanes start:

.. list-table::
   :header-rows: 1

   * - Job
     - Two banks
     - Three banks
   * - PRB 3, antenna 1
     - 589
     - 589
   * - PRB 4, antenna 0
     - 702 (113 after the job before)
     - 673 (84 after)
   * - PRB 5, antenna 1 (last job)
     - 954
     - 925

The trace counted 444 cycles in which each lane waited for a list, and none
with three banks. Every job of the run now starts 84 cycles after the one
before it. The figures of ``late_list`` went from 175 and 1,236 to 169 and
1,207 (with the combiner change in both).

Queue depth
-----------

The queue's depth was measured with both changes in place, by building the
bench with the depth changed in a copy of ``mrc_detect.sv``. The depth must be
a power of two for the queue's pointers. A depth below 16 leaves too few
commands queued when the last drains write the stores, and the entries that
missed their writes must then be read while the next PRB's first drains hold
the stores. State bits are the flip-flop and memory bits Yosys counts for the
whole design after ``proc`` and ``flatten`` (an estimate, not a synthesis
result).

.. list-table::
   :header-rows: 1

   * - Depth
     - worst_page
     - workload
     - late_list
     - prb4_2l
     - 12 runs
     - State bits
   * - 2
     - 270, 1,566
     - 169, 1,287
     - 169, 1,287
     - 212, 742
     - pass
     - not counted
   * - 4
     - 202, 1,295
     - 169, 1,215
     - 169, 1,215
     - 193, 607
     - pass
     - 25,394
   * - 8
     - 178, 1,224
     - 169, 1,207
     - 169, 1,207
     - 186, 581
     - pass
     - 26,447
   * - 16
     - 169, 1,207
     - 169, 1,207
     - 169, 1,207
     - 178, 545
     - pass
     - 28,544

The depth stays at 16, the smallest that keeps the worst page at the lanes'
pitch. A split queue (short data, long descriptors) was not tried, because an
entry that takes its values from the write port must hold them until the
halves take it, so most of the 16 entries would need their data anyway.

Walk-ahead margins
------------------

In ``prb4_2l`` slot 11 starts on page 1 shortly after page 1 is released by
slot 9. The margin is the cycle in which the writer checks the page for slot
11 minus the cycle in which the page is released. It was measured with a
monitor bound into the bench (in the build folder only) and repeated with a
copy of the sequencer in which ``l_choose`` is tied to 0, so that no page is
walked ahead.

.. list-table::
   :header-rows: 1

   * - Design
     - Walk ahead
     - Page 1 released
     - Slot 11 checked
     - Result
   * - Committed
     - on
     - 1,699
     - 1,773
     - accepted, 74 cycles after release
   * - Committed
     - off
     - 1,886
     - 1,840
     - refused, 46 cycles before release
   * - This run
     - on
     - 1,690
     - 1,773
     - accepted, 83 cycles after release
   * - This run
     - off
     - 1,877
     - 1,840
     - refused, 37 cycles before release

With the walk ahead off both designs end ``prb4_2l`` with BENCH FAIL (90 of
114 words, one dropped slot), so the run still tells the walk ahead from its
absence.

Tail and trace
--------------

``make two-lane-trace`` builds the bench with ``tb/trace_2l.sv`` bound in
(``scripts/trace_two_lane.py``) and prints the parts of each slot's tail.
Parts of slot 0 of ``workload``, committed RTL and this run:

.. list-table::
   :header-rows: 1

   * - Part
     - Committed
     - This run
   * - Slot end to the lanes' first job
     - 2
     - 2
   * - First job to last job (12 jobs of 84)
     - 924
     - 924
   * - Last job to the first result of PRB 5
     - 164
     - 126
   * - First to last result of PRB 5 (36 results)
     - 140
     - 152
   * - Last result to its output
     - 1
     - 1
   * - Total from the writer's slot end
     - 1,231
     - 1,205

The bench's latency (1,233 and 1,207) counts from two cycles before the
writer's slot end. The 152 cycles of PRB 5 hold one wait of 16 cycles: the
commands follow the descriptor order, the drain follows the list order, and
the third command's resource is written 16 cycles after the second one's.
Trace lines of slot 0, this run:

.. code-block:: text

   TRACE 2117 job lane 0 prb 5 ant 1 users 36
   TRACE 2184 drain_done lane 0 prb 5 ant 0
   TRACE 2186 f1_command prb 5 index 62
   TRACE 2243 push type 0 slot 0 prb 5 index 62
   TRACE 2247 push type 0 slot 0 prb 5 index 63
   TRACE 2263 push type 0 slot 0 prb 5 index 64
   TRACE 2268 drain_done lane 0 prb 5 ant 1
   TRACE 2395 push type 0 slot 0 prb 5 index 97
   TRACE 2396 output type 0 slot 0 prb 5 index 97

Figures of this run
-------------------

Each of the 12 runs of the derivative's design description was simulated
once, with ``+period_ns=8.138``, from builds of its file list in Verilator.
The four named cases were also run alone, as ``make two-lane-bench`` does.
Each cell gives the verdict, ``prb_slot_cycles`` and ``f1_latency_cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - Committed
     - Last drains
     - Third list bank
   * - workload
     - PASS, 168, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - apply_race,stall
     - PASS, 168, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - backpressure
     - PASS, 115, 481
     - PASS, 116, 471
     - PASS, 116, 471
   * - bist
     - PASS, 168, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - f1_shifts,delay
     - PASS, 167, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - f2_full,scramble
     - PASS, 171, 1,203
     - PASS, 169, 1,183
     - PASS, 169, 1,183
   * - dtx_full,s_odd
     - PASS, 167, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - tags,page_loss
     - PASS, 168, 1,261
     - PASS, 169, 1,235
     - PASS, 169, 1,235
   * - reset_core,reset_ring
     - PASS, 168, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - test_mode
     - PASS, 168, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - prb4,prb4_2l,late_list
     - PASS, 174, 1,262
     - PASS, 173, 1,236
     - PASS, 170, 1,207
   * - worst_page
     - PASS, 174, 1,233
     - PASS, 169, 1,207
     - PASS, 169, 1,207
   * - late_list alone
     - PASS, 179, 1,262
     - PASS, 175, 1,236
     - PASS, 169, 1,207
   * - prb4_2l alone
     - PASS, 175, 603
     - PASS, 178, 545
     - PASS, 178, 545

``make two-lane-bench`` fails on this run's RTL with
``worst_page prb_slot_cycles 169 above 168`` (latency 1,207, within 1,300),
for the rounding described above. ``make two-lane-bench-broken`` still
reports ``the check fails on the unchanged two-lane RTL`` (215 and 1,384).
The pitch of ``prb4_2l`` rose from 175 to 178 because its PRBs now start at
the same offset from their jobs, and its latency fell from 603 to 545.

Elaboration with Yosys (read_slang, proc, check) of this run's file list,
with the kit's Liberty files as black boxes, reports no problems. It counts
28,544 state bits against 27,991 for the committed RTL, 553 more, of which
432 are the two lanes' third list banks. That is an estimate before mapping.

Not run: the sign-off configuration itself, gate-level simulation, coverage,
mutants, synthesis to cells and the layout flow. The new store read path
(write capture, per-store grant) is not timed. No run makes the combiner miss
a write and fall back to a full read in a way that a check would notice,
although the runs with a queue of 2 to 8 entries go through that path and
pass.

Size without the entry queue
----------------------------

Synthesis of this RTL (``make 2l-synth``) gave 110,478 cells, 25,496 of them
registers, against the sign-off limit of 93,000. Release 1.1's RTL with
LANES = 2 gives 84,454. Of the 26,024 cells between the two, ``mrc_detect``
held 18,650, the two ``mrc_half`` instances 3,012 and the top 1,981, where
synthesis had placed the entry queue (16 entries of 192 data bits, each
loaded from the write port or from the read data), the capture comparators
and the read-out multiplexer. The queue cost about six cells a bit, so even a
queue of half entries would have taken most of the margin.

The combiner now reads the stores as release 1.1 does, with no data queue, and
the lanes leave it room to read.

* Both lanes skip every fourth cycle of a format 1 drain. The phase comes
  from a two-bit counter in the top, so the free cycles of the two lanes
  coincide. All four stores are then free in one
  cycle of four, the rate of the halves, and the halves take each entry
  straight from the stores. A drain of n users takes at most
  n + (n + 2) / 3 cycles, and the lane holds a format 2 job after a format 1
  job for that much longer.
* The sequencer sends a PRB's format 1 commands when all four antennas are in
  the stores, as release 1.1 does, and not before 162 cycles after the PRB's
  last job was accepted. A full PRB's last drain with gaps ends 163 cycles
  after that job. A PRB with fewer resources therefore starts combining when
  a full one would, and the gaps between first results stay at the lanes' 168
  cycles. A full PRB completes one cycle after the hold ends, so the hold
  delays only PRBs with fewer resources.
* ``rtl_2l/mrc_detect.sv`` is release 1.1's combiner with one addition kept
  from the earlier changes, the threshold formed on a PRB's fourth noise
  report. The entry queue, the write capture, the per-store read masks and
  the combiner's record of drains are removed, and the top again grants a
  read only in a cycle without lane writes.

The third list bank and the result buffer's bypass stay. The derivative's
copies are ``corr_lane.sv`` (gaps, format 2 hold), ``sequencer.sv`` (command
release) and ``pucch_detector.sv`` (gap phase, release 1.1's read grant) in
addition to ``mrc_detect.sv``, ``lane_list.sv`` and ``result_buffer.sv``.
The section Queue depth above no longer applies.

Each variant below was synthesized with ``make 2l-synth`` (cells and registers
from the ``FLOW-040`` note) and simulated in Verilator from the derivative's
file list with ``+period_ns=8.138``, with the named cases run alone. Each
figure is ``prb_slot_cycles`` and ``f1_latency_cycles``. A pitch in
parentheses is the exact mean from ``scripts/check_two_lane_bench.py``, and
the others are the bench's rounded figure, which reads 168 only for a mean
below 168.0. The rows of release 1.1 and of the committed RTL take their
workload figures from the tables above.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Registers
     - workload
     - worst_page
     - late_list
     - prb4_2l
   * - Release 1.1 RTL, LANES = 2
     - 84,454
     - 21,037
     - 168, 1,259
     - (214.44), 1,384
     - (181.78), 1,289
     - (192.0), 738
   * - Committed, queue of 16
     - 110,478
     - 25,496
     - 169, 1,207
     - (168.0), 1,207
     - 169, 1,207
     - 178, 545
   * - A, release 1.1's combiner, no gaps, no hold
     - 86,840
     - 21,516
     - 168, 1,233
     - 205, 1,327
     - 172, 1,233
     - 188, 654
   * - B, gaps always, every drain padded to 36 users
     - 86,332
     - 21,518
     - 168, 1,245
     - (167.67), 1,245
     - (167.78), 1,245
     - (186.75), 753
   * - C, B with gaps only while the combiner holds entries
     - 86,742
     - 21,518
     - 168, 1,233
     - 171, 1,242
     - 168, 1,233
     - 187, 705
   * - D, gaps always, every PRB held (this run)
     - 85,870
     - 21,529
     - 168, 1,245
     - 168, 1,245
     - 168, 1,245
     - 187, 747
   * - E, D without holding the slot's last PRB
     - 86,575
     - 21,529
     - 168, 1,245
     - 168, 1,245
     - 168, 1,245
     - 166, 663
   * - F, E with gaps only while the combiner holds entries
     - 86,515
     - 21,529
     - (165.0), 1,233
     - (167.11), 1,243
     - (166.56), 1,233
     - (165.25), 663

Variant A shows that the store reads alone cannot keep up, because both lanes
block all four stores for 36 cycles of every 84. Padding every drain (B) or
holding every PRB (D) also delays a small last PRB of a slot, and with it the
retirement of the slot and the start of the next, which raised the latency
of ``prb4_2l`` to 753 and 747 cycles. E and F release the last PRB as soon
as it is complete. In C the last drains of a PRB take 36 to 48 cycles
depending on the combiner, so the worst page's first results drift apart.
The hold in the sequencer does not depend on the drains' length. The
synthesized count moves by several hundred cells between variants with
almost the same logic, so the columns differ within that noise. All 12 runs
of the design description passed for every variant.

D is kept. E and F release the slot's last PRB at once, and F leaves out
the gaps while the combiner is idle. Both save 12 cycles of the workload's
latency, but they bring the last PRB's first result sooner than the lanes'
cadence, which lowers the bench's pitch figure of every slot (165.0 on the
workload in F) without any change in throughput, and F adds a path from the
combiner's state to both lanes' drains. In D every PRB follows one rule,
each drain has the same gaps, and the figures follow from the lanes' 168
cycles: the workload and the worst page both give 168 cycles per PRB-slot
and 1,245 cycles of latency.

Split by unit of this run's synthesis (``scripts/cells_by_unit.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1, LANES = 2
     - Queue of 16
     - This run
   * - Correlator lanes
     - 50,880
     - 52,370
     - 51,284
   * - Channel estimator, combiner, detector and RM decoder
     - 18,645
     - 40,410
     - 18,928
   * - Memory wrappers with capture registers
     - 3,165
     - 3,134
     - 3,182
   * - Descriptor table and result buffer
     - 1,562
     - 2,259
     - 1,659
   * - Input writer, ring, BIST access, resets and clock gates
     - 1,643
     - 1,650
     - 1,638
   * - Sequencer, cyclic-shift generator and top
     - 8,545
     - 10,641
     - 9,165
   * - Total
     - 84,440
     - 110,464
     - 85,856

The totals leave out the 14 SRAMs, which the ``FLOW-040`` count holds
(85,870 here). The synthesis estimate meets the clock with 0.15 ns to spare.

Tail of this run
~~~~~~~~~~~~~~~~

``tb/trace_2l.sv`` now follows the combiner as it stands, without the count
of entries read ahead. Parts of slot 0 of ``workload`` from
``make two-lane-trace``:

.. code-block:: text

   workload slot 0 PRB 5: slot end to first job 2, first job to last job (12 jobs) 924,
   last job to first result of the last PRB 176, first to last result of the last PRB
   (36 results) 140, last result to its output 1, total 1243; last job to its last
   drain 163; job gaps other than 84: none
   TRACE totals: 1020 store reads granted, 18 cycles of read requests refused,
   list waits lane 0 0 lane 1 0, queue at most 4 entries

Trace lines of the tail of slot 0:

.. code-block:: text

   TRACE 2033 job lane 0 prb 5 ant 0 users 36
   TRACE 2071 prb_complete mask 011111
   TRACE 2113 f1_command prb 4 index 57
   TRACE 2117 job lane 0 prb 5 ant 1 users 36
   TRACE 2141 output type 0 slot 0 prb 4 index 61
   TRACE 2196 drain_done lane 0 prb 5 ant 0
   TRACE 2280 drain_done lane 0 prb 5 ant 1
   TRACE 2281 prb_complete mask 111111
   TRACE 2282 f1_command prb 5 index 62
   TRACE 2293 push type 0 slot 0 prb 5 index 62
   TRACE 2433 push type 0 slot 0 prb 5 index 97
   TRACE 2434 output type 0 slot 0 prb 5 index 97

PRB 4 (5 resources) is held from cycle 2,071 to 2,113 by the sequencer. The
last PRB's drains, with their gaps, end 163 cycles after its last job, and its
commands follow as soon as it is complete. Its 36 results take 140 cycles.
The latency is 1,245 against 1,207 with the queue of 16, and the lanes still
take 168 cycles per PRB-slot.

Figures of this run
~~~~~~~~~~~~~~~~~~~

From ``signoff run signoff/pucch_detector_2l.toml --only bench`` on commit
27d18cf, every run's ``FIGURE`` lines (printed pitch, latency):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - workload
     - PASS, 168, 1,245
   * - apply_race,stall
     - PASS, 168, 1,245
   * - backpressure
     - PASS, 115, 508
   * - bist
     - PASS, 168, 1,245
   * - f1_shifts,delay
     - PASS, 168, 1,245
   * - f2_full,scramble
     - PASS, 168, 1,220
   * - dtx_full,s_odd
     - PASS, 168, 1,244
   * - tags,page_loss
     - PASS, 168, 1,272
   * - reset_core,reset_ring
     - PASS, 168, 1,245
   * - test_mode
     - PASS, 168, 1,244
   * - prb4,prb4_2l,late_list
     - PASS, 172, 1,245
   * - worst_page
     - PASS, 168, 1,245

``make two-lane-bench`` passes: the worst page gives an exact mean of
167.8889 (1,511/9) and 1,245 cycles, ``late_list`` the same, and
``prb4_2l`` 186.25 and 747 cycles. ``make two-lane-bench-broken`` still
reports ``the check fails on the unchanged two-lane RTL`` (214.4444 and
1,384).

Walk-ahead margins were measured again on ``prb4_2l`` with variant F, not
with D, using the same monitor and a copy of the sequencer with ``l_choose``
tied to 0, both in the build folder only. With the walk ahead, page 1 is released in cycle 1,700 and the
writer checks it for slot 11 in cycle 1,773, accepted 73 cycles after the
release (83 before this change, 74 in release 1.1). Without it the page is
released in 1,888 and slot 11 is refused in 1,840, 48 cycles before the
release, and the run ends with BENCH FAIL (90 of 114 words, one dropped
slot).

Not run on this RTL here: the layout flow, gate-level simulation,
equivalence, coverage and mutants, which the derivative's first full pass
runs, and the walk-ahead margins of D. The longer hold of format 2 jobs after a format 1 drain is not exercised by
any run, since every run of the design description also passes with that
hold removed, so no run places a format 2 job right after a format 1 job in
a lane.
