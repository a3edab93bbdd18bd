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
