Run 22, mended RTL laid out again
=================================

Run 22 mends two format 2 defects, gives a refused slot start a bench run,
takes the waiver of the correlator lanes out of sign-off's RTL comparison
and lays out every revision again from the mended RTL: A, B, A1 and B1
(release 1.2) and the two-lane derivative and its B. The RTL is that of
commit ba0f8d9. Later commits change documents, the pending list and
revision B's ECO script (figures below name their commit).

Format 2 defects
----------------

An odd slot whose even slot was lost was decoded with the values and
scrambling bits of an even slot of the same number a frame earlier. The
erasure test at ``dec_start`` compared the slot numbers that the store pages
recorded, and an even slot that was refused, ended partial or had no page
left page 0's older record in place. The sequencer now follows the last slot
to end at the input: only an even slot taken for the lanes can pair with the
odd slot after it, and the odd slot keeps its pairing from its completion to
its decode (commit 2ecae34, in ``rtl/`` and ``rtl_2l/`` and in the model).

In the derivative, a PRB's format 1 threshold is formed ahead in the product
engine that the format 2 noise mean shares. When the odd slot's last PRB had
no format 1 resource, ``dec_start`` came during that product, the mean's
start was lost, and the decoder compared with thr_f1 x Nprb. The mean now
waits for the engine and takes ``thr_f2`` and ``noise_floor`` at
``dec_start`` (commit c453e5d, ``rtl_2l/mrc_detect.sv``).

.. list-table:: New bench runs, before and after the mends
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``lost_even`` (one lane and two lanes)
     - FAIL, 4 of 12 words differ (erasures expected, type 1 words seen)
     - PASS
   * - ``f2_threshold`` (two lanes)
     - FAIL, 14 of 24 words differ
     - PASS; also passes on the one-lane RTL
   * - ``refused_slot`` (one lane and two lanes)
     - PASS; FAIL on a copy with ``slot_refused`` stuck at 0 (the status
       word is missing)
     - PASS

``refused_slot`` answers mutant 101 of sign-off's mutant run on the mended
one-lane RTL (``slot_refused`` stuck at 0), which no run caught because no
run had a refused slot start. The locked runs regenerate byte for byte from
the mended model.

RTL comparison of the lanes
---------------------------

Every configuration listed the whole lane under ``[[retimed]]``. Without the
entry, sign-off's ``rtl`` check failed. The runs below were made with
``--only rtl``, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers that differ
     - Registers without a partner (RTL / netlist)
   * - A routed, RTL of 2c4a5fb (before the mends)
     - 439 of 10,949
     - 2,802 / 2,786
   * - A routed, RTL of 827389d (stage arrays numbered from 0)
     - 441 of 10,959
     - 2,800 / 2,784
   * - A placed, rings and held sums as packed rows
     - 885 of 13,647
     - 16 / 0
   * - A placed, RTL of ba0f8d9 (valid pipelines as vectors)
     - 0: PASS, 7 of 7 items
     - none reported

.. code-block:: text

   fail registers: 441 of 10959 registers' next states differ from the RTL:
        g_lane[0].u_corr_lane.back_valid[0], ... and 436 more
   note: 2784 registers of the final netlist have no partner:
        g_lane[0].u_corr_lane.u_despread.data_im[0][0][0], ...
   PASS  rtl   7 of 7 items passed, 1007 s
   note: not a full proof: 204 of 43480 compare points rest on 20000 random cycles

The list of unproved points gave two causes. The rings of ``lane_despread``
(``[12][3]``) and the held sums of ``lane_dft12`` (``[3][4]``) have two
unpacked indices, whose bits synthesis names ``data_re[i][c][b]`` and the
check's reading of the RTL by one flattened index, so none of their 2,784
registers was paired. Every register that differed was ``front_valid`` or
``back_valid``, one-bit arrays shifted in a ``for`` loop under an
asynchronous reset, or a register whose next state or clock enable reads
them (the user and readout counters, the drain's last entry, the held sums
through ``symbol_end``). The routed netlist of the same layout was proved
equal to the RTL by ``make equivalence``, so these are differences in the
check's reading of these two forms, not in the netlist. The rings and held
sums are now rows of packed columns, and the valid pipelines vectors shifted
by concatenation, with the same logic (commit ba0f8d9). A first change,
numbering the stage arrays from 0 (commit d193e0e), changed neither figure,
and the cause that its message gives was not the cause. Synthesis keeps
every register as written, and no register is listed as moved in any
configuration.

Pin order
---------

The pin placer places pins by the netlist's connections, so the first
layout of the mended RTL moved 436 rows of the pin order along their edges
(``make pin-order-check`` failed). The floorplan now places every signal
pin as ``doc/pin_order.csv`` gives when the settings name it (commit
4d68f5a), and release 1.2 keeps release 1.1's pins. The derivative places
its own.

Layouts
-------

Every layout was built from an empty build folder: A by ``make layout``,
B by ``make revb``, A1 and B1 by ``make a1 b1``, the derivative by
``make 2l-layout`` and its B by ``make 2l-revb``. A, B, A1 and the
derivative were built at commit 64a51ee, B1 again at commit fd31d40. The
later commit changes only the metal-only ECO script, and A1 built again
with it gave the same final DEF byte for byte.

B1's first build failed sign-off's electrical check on one net at slow:
a slew buffer's output to ``u_bist_mux`` and the derotator, 0.822 ns
against B's 0.7 ns. The patch does not touch that net. The global router,
clearing an overflow of 40 that the 209 touched nets left, rerouted the
nets round it, and this one came out longer than in B. The ECO now routes
a net over its slew limit again, alone, with every other wire in place
(commit fd31d40). On B1 two rounds cleared it and a second net that the
first round lengthened. The price is setup margin: B1's worst setup slack
at slow fell from +0.183 ns to +0.002 ns.

Sign-off
--------

Whole runs, one at a time, each with ``-j 8`` and its own output folder.
The release runs came after a ``--record --only
bench,size,placement,routing,slack,exceptions,power`` run of the same
layout (B, A1 and B1 with ``frozen,goals`` too), which wrote the figures
in ``runs/signoff.csv``. A1's first record run failed its bench, because
the patched bench's cases are written by ``make eco-bench``, which had not
yet run. B1's record run was repeated on the second layout.

.. code-block:: text

   SIGNOFF PASS pucch_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pucch_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pucch_detector_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL pucch_detector_b1 (not signed off): 30 passed; failed: electrical; ...   (first B1)
   SIGNOFF PASS pucch_detector_b1: 31 passed; not applicable: rebuilt, levels, faults     (fd31d40)
   SIGNOFF OPEN pucch_detector_2l (not signed off): 29 passed; open: record; ...
   SIGNOFF OPEN pucch_detector_2l_revb (not signed off): 30 passed; open: record; ...

The release runs used ``--release``; the derivative's runs did not, since
its record rows stay on the pending list until its outline is locked.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - A
     - B
     - A1
     - B1
     - Derivative
     - Derivative B
   * - Setup WNS at slow, ns
     - +0.206
     - +0.187
     - +0.204
     - +0.002
     - +0.555
     - +0.294
   * - Hold WNS, ns
     - +0.073
     - +0.053
     - +0.073
     - +0.053
     - +0.059
     - +0.039
   * - Port skew of clk_core at slow, ns (bar 0.5)
     - 0.061
     - 0.056
     - 0.061
     - 0.056
     - 0.136
     - 0.131
   * - Clock pin slew at typical, ps (bar 150)
     - 76
     - 81
     - 76
     - 83
     - 71
     - 74
   * - Static IR drop, VDD / VSS, %
     - 0.033 / 0.043
     - 0.033 / 0.043
     - 0.033 / 0.043
     - 0.033 / 0.043
     - 0.038 / 0.043
     - 0.038 / 0.042
   * - Power at the workload, typical, mW
     - 71.87
     - 72.01
     - 71.90
     - 72.04
     - 78.76
     - 78.77
   * - Utilization, %
     - 55.37
     - 55.65
     - 55.37
     - 55.65
     - 54.75
     - 54.82
   * - Placed cells
     - 84,200
     - 85,159
     - 84,200
     - 85,159
     - 124,249
     - 124,603
   * - RTL comparison: compare points on random cycles
     - 204 of 43,480
     - 205 of 43,480
     - 208 of 43,492
     - 207 of 43,492
     - 319 of 69,259
     - 321 of 69,259

In every run the ``rtl`` check passed 7 of 7 items with no register listed
under ``[[retimed]]``: every register of the lanes is paired, its clock
and reset proved, and its next state proved but for the points above,
which rest on 64 random runs of 20,000 cycles (on A, 13,443 of 13,647
registers' next states proved). Mutants: A 93.3 % and 95 % of control
mutants, survivors 23, 25 and 107; the derivative 96.7 % and 90 %. Lines
and branches: A 98.0 % and 95.0 %, the derivative 98.1 % and 95.0 %.

Own checks
----------

Passed, each on the layouts above: A's ``scan-flush``, ``four-state``,
``equivalence`` (37 s), ``check-floorplan``, ``check-place``,
``pin-order-check``, ``measure`` and ``forecast``; B's ``check-revb``
(1,335 instances touched, 1.59 % of A's 84,214), ``check-revb-floorplan``,
``check-revb-place``, ``scan-flush-revb``, ``four-state-revb`` and
``equivalence-revb``; ``check-spares`` on A; ``eco-bench`` and
``eco-bench-unpatched``; and for A1 and B1 (B1's second layout)
``compare-gds``, ``check-eco-cells``, ``equivalence``, ``scan-flush`` and
``four-state``. ``make measure`` on A: ``clk_core`` insertion 2.399 to
2.739 ns at slow (mean 2.517), 1.027 to 1.172 ns at fast (mean 1.092);
``ring_clk`` 1.706 to 1.770 ns at slow, 0.738 to 0.770 ns at fast; port
registers within 0.057 ns of the mean at slow; chains 7 x 1,962 and 262
flip-flops. A1 used 74 spares (32 AND2, 30 buffers, 7 muxes, 4 flip-flops,
an inverter).

The derivative's own checks: ``scan-flush``, ``four-state``,
``check-floorplan``, ``check-place`` and ``make two-lane-bench`` passed.
``make 2l-measure`` failed its insertion-spread bar of 1.43 ns at slow, and
``make 2l-check-spares`` its AND capacity (39 of 40 at the worst point, 803
of 113,359 points short), as on run 21's layouts.

Not run on these layouts: the equivalence proofs of the derivative's
routed netlists (which had no answer within the budget in run 21), the
hand-off views (``make views``), the path and fill-estimate reports
(``make paths``, ``make paths-fill-estimate``), and the kit's extra rules
(``make drc-tiles-*``).
