Run 16, both revisions from a clean checkout
============================================

``SIGNOFF_OPTIONS=--record make signoff`` ran in a fresh clone of commit
b3d0004 with an empty build folder. It built revision A from the RTL to GDS
(the layout of run 14, with the same DEF checksum), built revision B from
A's final layout beside A's sign-off run (run 15), ran the sign-off command
with ``--record`` on each, and the project's own checks on both. A first run
of commit d429398, whose layouts were the same, passed A and every own check
but lost B's sign-off run to the out-of-memory killer (see Not run below);
the path reports below and the hand-off views come from that first run.

Revision A
----------

The whole sign-off run took 41 minutes, in both modes at every corner:

.. code-block:: text

   PASS  equiv electrical slack corners gatesim mutants power exceptions clocks constrained
   PASS  sdc ir routing lvs drc rtl coverage parasitics macros goals ...
   rtl       not a full proof: 324 of 43669 compare points rest on 20000 random cycles
   drc       the kit's extra rules were not run: decks.extra_rules is false; density was not checked
   goals     bench_prb_slot_cycles 336 (at most 336), bench_f1_latency_cycles 2321 (at most 2500),
             die_area_um2 4.7344e+06 (at most 4.7344e+06)
   figures:  cell_area_um2=1.5175e+06 power_mw=69.507 setup_slack_ns=0.23244 hold_slack_ns=0.060668
   SIGNOFF PASS pucch_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Coverage was 98.0 % of lines and 94.9 % of branches, mutants 93.3 % of all
and 90 % of control (the four survivors of run 12), static drop 0.043 % on
VDD and 0.041 % on VSS, utilization 54.7 %. The project's own checks passed:
scan flush through the eight chains (seven of 1,909 flip-flops and one of
262), four-state, equivalence of the routed netlist with the RTL (52 s),
floorplan, placement, pin order, ``make measure`` (its three bars of the
clock tree) and ``make forecast``.

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

``make paths`` times A's final layout on sign-off's parasitics; its worst
setup path of the whole design is sign-off's, +0.232 ns from the lane's
``emit_record[1]`` to the window register ``window_im[13]``. Sign-off's own
report puts the SRAM read path at +0.241 ns, 4 ps above this script.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at slow
     - What limits it
     - Worst hold at fast
   * - SRAM read to capture
     - +0.237 ns, correlation store 2 ``A_DOUT[0]`` to its read register
     - the macro's clock-to-output, 5.566 ns of the 8.138 ns period; six
       repeaters on the 0.3 ns wire to the register
     - +1.596 ns
   * - Combiner multiplies
     - +0.643 ns, ``valid_pipe[2]`` to ``product_square[21]``
     - a chain of 35 cells, 6.14 ns; wire 0.26 ns
     - +0.263 ns, ``product_b[0]`` on itself
   * - Reed-Muller compare-select loop
     - +3.077 ns, ``best_metric[1]`` to ``best_metric[4]``
     - a chain of 21 cells, 3.85 ns
     - +0.303 ns, ``best_metric[11]`` on itself
   * - Input ports
     - +0.659 ns, ``bist_en`` to the result buffer's ``write_pointer[7]``
     - the 4.0 ns input budget and 14 cells, 2.45 ns
     - +0.061 ns, ``ring_in[7]`` to ``image[0][7]``, the design's worst hold
   * - Output ports
     - +1.099 ns, a drain register to ``scan_out[5]``
     - the 4.0 ns output budget and 5 cells, 1.97 ns
     - +0.082 ns, ``res_data[59]``
   * - Ring handshake
     - +6.437 ns, ``image[0][2]`` to ``cfg_delta_shift[1]`` (request
       +7.232 ns, acknowledge +7.256 ns)
     - the 8.0 ns bound of the crossing, one cell
     - released by the constraints

.. code-block:: text

   SRAM read, setup at slow
     slack 0.237 ns from g_antenna[2].u_corr_store.u_sram.u_macro/A_DOUT[0] to g_antenna[2].u_corr_store.u_sram.dout[0]$_DFF_P_/D
     launch clock 2.132 ns, macro clock-to-output 5.566 ns
     wire 0.302 ns, 6 cells 1.675 ns (data path 1.977 ns)
     capture clock 2.285 ns, CRPR 0.080 ns, skew +0.233 ns, setup time 0.342 ns
   input ports, hold at fast
     slack 0.061 ns from ring_in[7] to u_cfg_ring.image[0][7]$_DFF_P_/D
     reference clock 0.778 ns, input delay 0.000 ns
     wire 0.001 ns, 1 cells 0.082 ns (data path 0.082 ns)
     capture clock 0.860 ns, CRPR 0.000 ns, skew +0.082 ns, hold time -0.101 ns

The SRAM read is the tightest class, as the requirements foresaw: the SRAM
taps lead the registers by about 0.4 ns (the specification, section Clock
tree), and that lead is most of its margin. The combiner's multiplies keep
0.64 ns, and the compare-select loop over 3 ns.

Revision B
----------

B's own checks passed on its layout: instances touched 2.40 % of A's, delay
cells 1.00 % of the standard-cell area, utilization 55.10 %, every SRAM at
A's place and orientation (``make check-revb``), the floorplan and placement
checks, scan flush through the eight chains, four-state, and equivalence of
B's routed netlist with the unchanged RTL (57 s).

``make paths`` on B's final layout, on sign-off's parasitics of it:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at slow
     - Worst hold at fast
   * - SRAM read to capture
     - +0.077 ns
     - +1.570 ns
   * - Combiner multiplies
     - +0.498 ns
     - +0.243 ns
   * - Reed-Muller compare-select loop
     - +3.051 ns
     - +0.283 ns
   * - Input ports
     - +0.618 ns
     - +0.042 ns
   * - Output ports
     - +0.836 ns
     - +0.068 ns
   * - Ring handshake
     - +6.471 ns
     - released by the constraints

B's slew buffers on the SRAM read-data nets took 0.16 ns of the read path's
margin, which is B's worst path; hold at fast lost 20 ps to the larger
uncertainty.

Checks seen failing
-------------------

On the layouts of the first run of commit d429398, which are the same as
run 16's, each own check's broken variant failed as it should:
``scan-flush-broken``, ``four-state-broken``, ``measure-broken`` and
``pin-order-broken`` on A, ``check-revb-broken`` (each of its four checks),
``check-revb-floorplan-broken``, ``check-revb-place-broken``,
``scan-flush-revb-broken``, ``four-state-revb-broken`` and
``equivalence-revb-broken`` on B, and ``equivalence-broken`` on A's placed
netlist (NOT-EQUIVALENT at ``ring_busy`` after 152 s). The spoiled input of
the equivalence check is now a stuck output, since the tied-off reset of
``res_valid`` that it used before got no answer within 15 minutes.

B's whole sign-off run took 40 minutes, in both modes at every corner,
with A's final layout as the start of its frozen checks:

.. code-block:: text

   PASS  design size bench placement structure antenna grid crossings parasitics electrical
   PASS  equiv slack corners macros coverage mutants gatesim constrained exceptions clocks sdc
   PASS  power frozen ir routing lvs drc rtl goals
   rtl       not a full proof: 326 of 43669 compare points rest on 20000 random cycles
   goals     eco_share 0.027687 (at most 0.04), utilisation_pct 55.095 (at most 56), and A's three
   frozen    logic, ports, pins, pin_order, outline, clock_tree: 0 changes;
             cells_added 1292, cells_removed 0, cells_resized 558, cells_moved 477
   figures:  cell_area_um2=1.5355e+06 power_mw=69.77 setup_slack_ns=0.084696 hold_slack_ns=0.04123
   SIGNOFF PASS pucch_detector_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Clock pin slew at typical was 112 ps, port skew 0.079 ns, static drop
0.042 % on VDD and 0.041 % on VSS. ``make signoff`` ended with 17 of 17
checks passed.

Release runs
------------

``signoff run signoff/pucch_detector.toml --release``, in the same build
folder after ``make signoff``, took 40 minutes and passed the release bars,
its record check comparing every figure with the run's own record:

.. code-block:: text

   PASS  record       17 of 17 items passed
   drc       the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS pucch_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/pucch_detector_revb.toml --release`` on revision B,
after A's, took 40 minutes and passed as well:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS pucch_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Not run
-------

The kit's whole DRC deck, extra rules and density included, has not
finished on either revision. A first run on A's GDS (``make drc-full-A``),
started beside the sign-off run with a memory bound, stopped at rule
AFil.c; a second, without the bound and after ``make signoff``, was still
in the main rules when this record was written. The first run of commit
d429398 showed why the bound was set: the kernel's out-of-memory killer
stopped B's sign-off run there while the hand-off views, both path reports
and two runs of the whole deck ran beside it.
