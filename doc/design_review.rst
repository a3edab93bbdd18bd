Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below has the
case that failed, its severity, the fix now in the specification, and the
bench run or layout run that covers it. Bench runs are named as in
``design.json``, layout runs as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes started after symbol 6 of PRB 0 ask a single-port grid bank
       for a read and a write in the same cycle, and the writer cannot stall.
     - serious
     - Lanes start after the slot's last grid write, only on a complete
       slot. A slot start into a bank still being read is refused.
     - Assertion in ``grid_bank`` in every run; ``workload`` for the
       latency that results
   * - R2
     - At full load (36 users at delta-shift 1) no tap is free, the noise
       estimate is zero and every DTX reads as ACK or NACK.
     - serious
     - The data symbols are also despread with the unused fourth cover
       code, whose taps give each PRB's noise.
     - ``dtx_full``
   * - R3
     - 1b symbols lie on the axes, so quadrant signs decide at random, and
       S(ns) = j on odd n'(ns) turns 1a data onto the imaginary axis.
     - serious
     - S(ns) is removed, 1a is decided on the sign of Re and 1b on the signs
       of Re + Im and Re - Im.
     - ``s_odd``
   * - R4
     - A core reset in symbol 2 leaves an older slot's symbols in the bank,
       and a dropped slot pairs page 0 of one subframe with page 1 of the
       next for RM decoding.
     - serious
     - The writer waits for symbol 0, subcarrier 0 after a reset or a tag
       jump. RM decoding runs only when the odd slot follows its own even
       slot at the input and that slot reached the lanes, else erasure words.
     - ``tags``, ``reset_core``, ``lost_even``
   * - R5
     - A ring reset during a pending apply clears the image while the core's
       synchronized request is high, and the core copies zeros.
     - serious
     - The image flip-flops have no reset. A ring reset clears only the
       shift and handshake control, and ``ring_busy`` covers the reset.
     - ``reset_ring``
   * - R6
     - BIST on the result buffer with results queued leaves zeros as valid
       results after exit, and BIST on a grid bank drops writer REs.
     - serious
     - BIST entry drops the slot and holds ``desc_ready`` and ``res_valid``
       low. BIST exit resets the datapath.
     - ``bist``, ``bist_decode``
   * - R7
     - With the result buffer full for two slots, a waiting combiner reads
       a store page already rewritten.
     - serious
     - The datapath never stalls. A slot's results start only with room for
       all of them, else the slot is dropped whole and counted.
     - ``backpressure``
   * - R8
     - About 1,190 SRAM input pins repaired to near-zero hold slack in
       revision A each fail revision B's extra 20 ps, against an ECO limit
       of about 1,240 instances.
     - serious
     - Revision A repairs SRAM inputs to at least 60 ps of hold slack plus
       a margin at both corners. B's ECO size is forecast from A's first
       routed database.
     - Layout runs 05 and 08: SRAM inputs keep 150 to 159 ps of hold at
       fast; the forecast finds no endpoint for B's hold repair
   * - R9
     - An outline sized at exactly 56 % for A exceeds it once B's hold
       cells are added.
     - serious
     - The outline is sized from A's area plus B's expected cells.
     - Layout run 08 and its forecast: 54.5 % in A, about 54.5 % in B, in
       the outline of the specification
   * - R10
     - A full format 2 PRB gives 84 values per antenna against 72 drain
       registers.
     - moderate
     - Format 2 values stream to the store per symbol with masked
       half-entry writes.
     - ``f2_full``
   * - R11
     - Taking the format 2 window from the delta-shift adds the neighbour
       user at delta-shift 2.
     - moderate
     - Format 2 has its own window length in the ring.
     - ``f2_full``
   * - R12
     - The cyclic-shift ramp was seeded with the group-hopping seed instead
       of the cell identity.
     - moderate
     - ``c_init`` is the cell identity (TS 36.211 section 5.4).
     - Model self-check; every run uses a cell identity above 30
   * - R13
     - The MAC refills the odd page while the decoder still reads A and tags
       from it.
     - moderate
     - The sequencer latches a decode list when the odd slot's lanes
       finish.
     - ``workload``, ``f2_full``
   * - R14
     - The unit estimates sum to 35,600 cells, 15 % over the planned size.
     - moderate
     - Unit budgets sum to 31,000 with two lanes, and LANES is set at the
       first synthesis.
     - First synthesis, recorded in the specification
   * - R15
     - SRAM input hold was understated (0.89 ns, and 1.06 ns on the
       256x48 data and mask).
     - moderate
     - Figures per pin group in the specification, with room for hold cells
       at the macro pin edges.
     - Layout runs 04 and 05: hold repair with the SRAM reserve, 2.2 to
       2.9 % of cell area in hold cells
   * - R16
     - ``ring_busy`` is low during a ring reset, so a shift is lost.
     - moderate
     - As R5.
     - ``reset_ring``
   * - R17
     - A copy only at a slot boundary never happens with the front end idle.
     - moderate
     - The copy happens at once when idle, else at the next subframe
       boundary.
     - ``apply_race``, ``reset_core``
   * - R18
     - An apply between the slots of a subframe weights one RM codeword
       4:1.
     - minor
     - As R17.
     - ``apply_race``

Second review
-------------

A second review of the plan against the requirements gave six more cases.
Each was first tried on the design as it stood, by the model's self-check or
by a bench run, and the table says what that showed and what changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Format 2 soft bits were correlated as received. A user scrambles its
       coded bits with a sequence of its own (TS 36.211 section 5.4.2), so
       its word decoded wrongly even without noise.
     - serious
     - The MAC gives the scrambling bits in the format 2 descriptors, ten
       in each slot's page. The decoder xors them into every candidate.
     - Model self-check; ``scramble``
   * - R20
     - A user delayed by half a tap falls on taps s and s - 1 at phases
       165 degrees apart, and the plain window sum cancels it, so it reads
       as DTX. The window already ran downwards from the user's shift, so
       the case's other half, a neighbour admitted from above, did not hold.
     - serious
     - Each window member is turned back by 11 pi / 12 per tap before the
       sum, for format 1 data and DMRS and for format 2.
     - Model self-check; ``delay``
   * - R21
     - A slot lost to a fault left its page loaded, and every later slot of
       that parity used the page of the slot two before it.
     - serious
     - Each page carries its slot number in a header word. A slot uses only
       its own page, and a page whose slot has passed is freed. A partial
       slot is counted as dropped.
     - ``page_loss``
   * - R22
     - A copy between the two slots of a subframe, or during its decoding,
       mixes two configurations in one subframe.
     - moderate
     - Already handled by R17 and R18: the copy waits for a subframe
       boundary and the decoder keeps its configuration.
     - ``apply_race``
   * - R23
     - A cell with fewer than six PUCCH PRBs never completed a slot, so it
       got no decisions at all.
     - serious
     - The ring gives the number of PUCCH PRBs, and a slot is 84 REs per
       antenna for each.
     - Model self-check; ``prb4``
   * - R24
     - With the front end stopped within a slot, a ring apply waited for a
       subframe boundary that never came, and the ring stayed busy.
     - serious
     - The writer gives up a slot after 17,600 cycles without an RE, and the
       datapath then reaches a boundary.
     - ``stall``

Release 1.1
-----------

The plan of release 1.1 (spare cells in revision A's base and the
receive-chain exclusion by a metal-only ECO on revisions A and B) was
reviewed in the same way before its work began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Groups of one gate of each kind on a 133 um pitch put 4 AND2 within
       150 um of the lane's input word, and the 32nd AND2 lies about
       420 um away. Sizing 32 AND2 within reach takes 7.1 % of the core.
     - serious
     - Gates are mapped by function, the zeroing acts at the narrowest
       point, and the pool is sized from the patch in the specification
       (section Spare cells) before A's base was laid out again.
     - ``make check-spares`` on A's final layout; the ECO's spare use in
       run 18
   * - C2
     - Spare flip-flops behind a unit's clock gate miss the copy strobe when
       an apply is taken with the datapath idle.
     - serious
     - Spare flip-flops hang on ungated leaves of ``clk_core``, and each
       used one holds its value with a mux on D.
     - ``antenna_apply`` (idle apply); ``make check-spares`` (clock traced
       to ``clk_core`` with no gate)
   * - C3
     - Revision B built on A1 is compared with the patched RTL, against the
       requirements.
     - serious
     - B stays on A's database; the change reaches B as B1, by the same
       script on B's database.
     - ``pucch_detector_revb`` and ``pucch_detector_b1`` in run 18
   * - C4
     - One spare output drives 32 AND inputs over about 280 x 280 um,
       well over 1.0 ns of transition at slow.
     - moderate
     - A buffer tree from spares, 8 loads a buffer, and repeaters on long
       nets; the new nets are timed at each revision's limits.
     - The ECO's new-net report; ``electrical`` of A1 and B1 in run 18
   * - C5
     - Thresholds set for four antennas give about 8 % false alarm with
       one, and the format 2 noise keeps its four-antenna value.
     - moderate
     - The interface specification asks for thresholds and noise floor of
       the active count in the same apply as the field.
     - ``antenna_count``
   * - C6
     - Spare flip-flops with all inputs tied leave the field's flip-flops
       out of the scan chains.
     - moderate
     - Spare flip-flops are scan flip-flops stitched into the chains with
       D tied; the ECO changes only D, reset and the loads of Q.
     - ``make scan-flush-a1``, ``make scan-flush-b1``
   * - C7
     - The frozen check reads the DEF, which holds no fill, so base-layer
       fill drawn anew after the ECO would change base masks unnoticed.
     - moderate
     - The start's Activ and TopMetal1 fill is taken over; the GDS is
       compared with its start's on every base layer and TopMetal1.
     - ``make compare-gds-a1``, ``make compare-gds-b1``

Two-lane derivative
-------------------

The plan of the two-lane derivative ``pucch_detector_2l`` was reviewed in
the same way before its work began. The bench runs named here are those of
the derivative's design description, ``design_2l.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Both lanes drain in the same cycles, and the combiner's read of the
       four stores is granted only in a cycle without a lane write, so 24
       reads fit in 168 cycles against up to 36 resources in a PRB. A page
       of 128 format 1 resources with 20, 36, 36 and 36 in PRBs 2 to 5
       gives about 215 cycles per PRB-slot and 1,400 cycles of latency.
     - serious
     - Each lane leaves every fourth cycle of a drain free of writes, in
       step with the other, so the combiner reads once every 4 cycles, the
       halves' rate. A queue of store data was tried first and took 24,000
       cells.
     - ``worst_page`` (run 20: 215 cycles per PRB-slot and 1,384 cycles
       of latency before, 167.9 and 1,245 after); ``make two-lane-bench``,
       which fails on the unchanged two-lane RTL
       (``make two-lane-bench-broken``)
   * - D2
     - The locked bench passes the two-lane design with D1 in it. The close
       slots of ``prb4`` come about 80 cycles after one lane releases bank
       1, and two lanes release it about 336 cycles sooner, so a broken walk
       ahead still lets the slot in.
     - serious
     - New generated runs for two-lane timing beside the locked ones.
     - ``worst_page``, ``prb4_2l`` and ``late_list``, named in the
       derivative's runs; without the walk ahead ``prb4_2l`` loses a slot
       (run 20)
   * - D3
     - A change in ``rtl/`` for the derivative gives new A, B, A1 and B1
       layouts, stops the metal-only patch on a rejected hunk and changes
       the modules that the mutant proofs replace.
     - serious
     - The derivative's own copies of the modules that it changes stand in
       ``rtl_2l/`` and its design description lists them in place of the
       originals. ``rtl/`` changes only for a defect that both designs
       share, and the mend goes into both.
     - ``rtl/`` changed only by mends of defects that both designs share,
       made in both and laid out again for every revision (run 22)
   * - D4
     - Each lane's list banks are freed only when their PRB completes, so
       at two lanes a long list on a late PRB has about 100 cycles to be
       walked and stalls both lanes.
     - moderate
     - A third list bank per lane if a legal page needs more than 168
       cycles per PRB-slot.
     - ``late_list`` (run 20: the late PRB's first job 113 cycles after
       the job before it with two banks, 84 with three)
