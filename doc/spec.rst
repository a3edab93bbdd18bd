PUCCH detector specification
============================

The PUCCH detector takes the PUCCH region of every SC-FDMA symbol of a
four-antenna LTE small cell from the FFT front end and returns one decision
for every configured format 1, 1a or 1b resource in each slot, and one
decoded word for every format 2 resource in each subframe. It runs at
122.88 MHz in IHP SG13G2 as the flat level ``pucch_detector``. Revision B is
an ECO on revision A's routed database, signed off as
``pucch_detector_revb``.

The block follows the FX ordering of *Implementing Correlators for the SKA*
(sections III and VII). A whole slot is first stored in a double-buffered
grid. The correlator lanes then transform each PRB-symbol before they
correlate it, and each accumulation completes in local registers before its
result is written to memory.

The ports, words and protocols are given in the interface specification.
This document gives the function, bit-exact, and the plan that implements
it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Rate
   * - Input writer
     - ``re_writer``
     - Writes each RE of the four antennas into the slot's grid bank
       (address symbol x 72 + subcarrier, bank by slot parity)
     - 4 REs a cycle, never stalled
   * - Grid banks
     - ``grid_bank`` x 8
     - One 512x32 SRAM for each antenna and slot parity
     - 1 access a cycle
   * - Correlator lane
     - ``corr_lane`` x LANES
     - Derotation, 12-point DFT, cover-code despreading, windows, scaling,
       noise from the fourth cover code
     - 1 RE a cycle, 84 cycles an antenna PRB-slot
   * - Correlation store
     - ``corr_store`` x 4
     - One 256x48 SRAM for each antenna, two pages by slot parity
     - 1 access a cycle
   * - Channel estimator
     - ``chan_est``
     - PRB noise over four antennas, the format 2 noise mean, format 2
       channel sums
     - per PRB and per user
   * - Combiner and detector
     - ``mrc_half`` x 2, ``mrc_detect``
     - Maximum-ratio combining, S(ns) removal, ACK/NACK/DTX decision, format 2
       soft bits
     - 1 user-antenna product a cycle in each half
   * - RM decoder
     - ``rm_decoder``
     - Maximum-likelihood (20,A) decoding, A up to 13
     - 8 codewords a cycle
   * - Sequencer
     - ``sequencer``, ``cs_hopping``
     - Descriptor walks, lane jobs, result and decode scheduling, page and
       drop accounting, cell-specific cyclic-shift ramp
     - per slot
   * - Descriptor table
     - ``desc_table``
     - 256x32 SRAM, two pages of 128 descriptors
     - MAC stalled by ``desc_ready``
   * - Result buffer
     - ``result_buffer``
     - 256x32 SRAM as a FIFO of 128 results of 64 bits
     - 1 result per 4 cycles
   * - Register ring
     - ``cfg_ring``
     - 32-byte ring on ``ring_clk``, apply handshake into ``clk_core``
     - on apply
   * - BIST access
     - ``bist_mux``
     - BIST port to any one of the 14 SRAMs
     - 1 access a cycle

Support modules: ``sram_512x32``, ``sram_256x48`` and ``sram_256x32`` (macro
wrappers with the BIST mux and the read capture register), ``clock_gate``
(sg13g2_slgcp_1), ``reset_sync`` and ``sync_2ff``.

LANES is 1 or 2. With two lanes, lane 0 serves antennas 0 and 1 and lane 1
serves antennas 2 and 3, each one antenna PRB-slot (84 REs) after the other.
With one lane, lane 0 serves all four antennas in turn.

Signal processing
-----------------

All arithmetic is in two's complement integers. Two operations recur:

* ``rnd(x, s)`` is ``x`` for ``s = 0`` and ``(x + 2^(s-1)) >> s`` with an
  arithmetic shift (floor) otherwise.
* ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1) - 1]``.

A complex value is a pair (I, Q). In memory and on ports I is the upper half.

The widths below (10-bit derotated values, 12-bit taps and user values,
14-bit accumulators, 8-bit soft bits) were chosen with the lanes' cell
budget in mind and checked against floating point in the *Fixed-point study*,
where they lose no measurable performance at the test SNRs.

Slot, symbols and formats
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot (number ns, 0 to 19) has seven symbols l = 0 to 6 and ``12 n_prb``
subcarriers, where ``n_prb`` (1 to 6) is the number of PUCCH PRBs that the
ring configures. Every PRB is either format 1 (all of 1, 1a and 1b) or
format 2 for the whole slot. A PRB's format is the format of its first
descriptor in the page whose fields are in range and whose PRB is in order.
A PRB with no such descriptor is treated as format 1.

.. list-table:: Symbol roles (normal cyclic prefix)
   :header-rows: 1

   * - Format
     - Data symbols
     - DMRS symbols
   * - 1, 1a, 1b
     - l = 0, 1, 5, 6 (cover index m = 0, 1, 2, 3)
     - l = 2, 3, 4 (m = 0, 1, 2)
   * - 2
     - l = 0, 2, 3, 4, 6 (data index i = 0 to 4)
     - l = 1, 5

Cell-specific cyclic shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ncs_cell(ns, l) = sum over i = 0..7 of c(56 ns + 8 l + i) x 2^i`` (TS 36.211
section 5.4), with c the length-31 Gold sequence of TS 36.211 section 7.2 with
``c_init`` equal to the cell identity (``cell_id``). That is
``c(n) = x1(n + 1600) xor x2(n + 1600)``, ``x1(0) = 1``, ``x1(1..30) = 0``,
``x1(n + 31) = x1(n + 3) xor x1(n)``, ``x2(0..30)`` the bits of ``c_init``
(bit i at n = i), and
``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)``.
The derotator uses ``ncs(l) = ncs_cell(ns, l) mod 12``.

Derotation
~~~~~~~~~~

Each RE x(n, l) of a PRB (n = 0 to 11 within the PRB, 16-bit I and Q) is
multiplied by ``e^(-j 2 pi q / 24)`` with

``q(n, l) = (3 phi_u(n) + 2 ncs(l) n) mod 24``

where ``phi_u(n)`` is the base sequence of group u of the slot (table below,
TS 36.211 table 5.5.1.2-1, values -3, -1, 1 and 3) and u is the ring's group
for slot ns. The coefficient table holds, for q = 0 to 23,
``C(q) = (round(256 cos(2 pi q / 24)), -round(256 sin(2 pi q / 24)))``, which
has no ties. With ``(cr, ci) = C(q)``:

* ``yr = xr cr - xi ci``, ``yi = xr ci + xi cr`` (exact)
* ``d = (sat10(rnd(yr, 8 + in_shift)), sat10(rnd(yi, 8 + in_shift)))``

``in_shift`` (0 to 7) is a ring field. The derotated value d has 10-bit I and Q.

DFT
~~~

For each PRB-symbol the lane takes the 12-point DFT of the derotated values:

``acc(k) = sum over n = 0..11 of d(n) W(k n mod 12)``, k = 0 to 11, exact, with
``W(m) = C(2m)``, so ``W(m) = (round(256 cos(2 pi m / 12)), -round(256 sin(2 pi m / 12)))``.
The complex products are exact:
``(dr wr - di wi, dr wi + di wr)``.

``T(k) = (sat12(rnd(accr(k), 9)), sat12(rnd(acci(k), 9)))``

A user at cyclic shift n_cs (after the cell ramp is removed) appears at tap
``k = n_cs``. A path delayed by one tap appears at ``n_cs - 1`` (mod 12).

Despreading, format 1
~~~~~~~~~~~~~~~~~~~~~

Data taps are despread with the four length-4 cover codes (TS 36.211 table
5.4.1-2, with the fourth code as noise reference):

.. list-table::
   :header-rows: 1

   * - Code c
     - w_c(0..3)
   * - 0
     - +1 +1 +1 +1
   * - 1
     - +1 -1 +1 -1
   * - 2
     - +1 -1 -1 +1
   * - 3 (noise)
     - +1 +1 -1 -1

``D(c, k) = sum over m of w_c(m) T_l(m)(k)``, exact (14 bits).

DMRS taps are despread with the conjugate of the length-3 codes of TS 36.211
table 5.5.2.2.1-2. Code c at DMRS index m rotates by ``r = (c m) mod 3``:

* ``rot(v, 0) = v``
* ``rot(v, 1) = (rnd(-128 vr + 222 vi, 8), rnd(-128 vi - 222 vr, 8))``
* ``rot(v, 2) = (rnd(-128 vr - 222 vi, 8), rnd(-128 vi + 222 vr, 8))``

``R(c, k) = sum over m = 0..2 of rot(T_l(m)(k), (c m) mod 3)``, c = 0 to 2,
exact (14 bits).

Windows and scaling, format 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window length ``W`` is the ring's ``wlen`` for the cell's delta-shift
(1 to 3; a field value of 0 means 1). The window of tap k runs from k
downwards, because a delayed path moves towards lower taps. A path delayed
by a fraction of a tap falls on neighbouring taps whose phases differ by
``11 pi / 12`` (the Dirichlet kernel of the 12-point DFT), so a plain sum of
the members cancels it. Member i is therefore turned back by that step
before the sum:

* ``rotw(v, 0) = v``
* ``rotw(v, i) = (rnd(vr cr - vi ci, 8), rnd(vr ci + vi cr, 8))`` with
  ``(cr, ci) = C(11 i mod 24)``, that is C(11) = (-247, -66) for i = 1 and
  C(22) = (222, 128) for i = 2.

The lane forms the window of each symbol's taps before it despreads them:

``S_l(k) = sum over i = 0..W-1 of rotw(T_l((k - i) mod 12), i)`` (14 bits)

For c = 0 to 2 and every tap k, with ``Dw`` and ``Rw`` formed from ``S_l``
exactly as ``D`` and ``R`` are formed from ``T_l``:

* ``Vd(c, k) = sat12(rnd(Dw(c, k), f1_shift))``
* ``Vr(c, k) = sat12(rnd(Rw(c, k), f1_shift))``

per I and Q. A format 1 user with cover index n_oc and shift n_cs has the
data value ``y = Vd(n_oc, n_cs)`` and the channel value ``h = Vr(n_oc, n_cs)``.

Noise, format 1 PRB
~~~~~~~~~~~~~~~~~~~

For each antenna a, ``N_a = sum over k of (qr^2 + qi^2)`` with
``q = (sat12(rnd(D(3, k)r, f1_shift)), sat12(rnd(D(3, k)i, f1_shift)))``
(27 bits unsigned). The PRB's noise is ``Nprb = N_0 + N_1 + N_2 + N_3``
(29 bits).

Format 2 values
~~~~~~~~~~~~~~~

For every symbol l of a format 2 PRB and each user at shift n_cs, with the
format 2 window ``W2`` (ring, 0 means 1):

``v(l) = sat12(rnd(S_l(n_cs), f2_shift))`` with ``S_l`` summed over ``W2`` members

per I and Q. Each user has seven values per antenna and slot, l = 0 to 6.

Combining and decision, format 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a user with values ``h_a``, ``y_a`` on antennas a = 0 to 3:

* ``z = sum over a of conj(h_a) y_a``, that is
  ``zr = sum (hr yr + hi yi)`` and ``zi = sum (hr yi - hi yr)``
* ``E = sum over a of (hr^2 + hi^2)`` (26 bits unsigned)
* If the descriptor's ``s_odd`` is set, ``z`` is multiplied by -j:
  ``(zr, zi) := (zi, -zr)``.
* The user is detected when ``256 E > thr_f1 x Nprb`` (``thr_f1`` 16 bits
  from the ring). Otherwise it is DTX.
* Format 1a: ``b0 = 1`` when ``zr < 0``, else 0.
* Format 1b: with ``p = zr + zi`` and ``m = zr - zi``:
  ``b0 = 1`` when ``m < 0``, ``b1 = 1`` when ``p < 0``, which decides
  00 for +1, 11 for -1, 10 for +j and 01 for -j (TS 36.211 table 5.4.1-1).
* Format 1 (scheduling request): no bits.

A DTX decision or a format 1 decision reports ``b0 = b1 = 0``.

Format 2 soft bits and detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For slot s = 0 (the even slot, store page 0) and s = 1 (the odd slot,
page 1), and each antenna a:

* ``g(s, a) = v(l=1) + v(l=5)`` (13 bits)
* for data index i = 0 to 4 at symbol l(i) in 0, 2, 3, 4, 6:
  ``z(s, i) = sum over a of conj(g(s, a)) v(s, a, l(i))``
* ``sb(10 s + 2 i) = sat8(rnd(zr(s, i), soft_shift))`` and
  ``sb(10 s + 2 i + 1) = sat8(rnd(zi(s, i), soft_shift))``
* ``E2 = sum over s and a of |g(s, a)|^2``

A positive soft bit stands for received bit 0 (QPSK of TS 36.211 section
7.1.2). The user scrambles its 20 coded bits with its own sequence
(TS 36.211 section 5.4.2, seeded by subframe, cell identity and RNTI), and
the MAC gives that sequence in the format 2 descriptors: the even slot's
descriptor holds scrambling bits ``e(0..9)`` and the odd slot's
``e(10..19)`` (field ``scr`` of the interface specification). The decoder
descrambles by comparing each soft bit with the candidate's coded bit
xor ``e``.

The format 2 noise ``N2`` is the mean of ``Nprb`` over the format 1 PRBs
(``n`` of them) of the odd slot:
``N2 = (sum of Nprb x R(n)) >> 10`` with ``R(1..6) = 1024, 512, 341, 256,
205, 171``. With ``n = 0``, ``N2 = noise_floor x 256``. The resource is
detected when ``256 E2 > thr_f2 x N2``.

RM (20,A) decoding
~~~~~~~~~~~~~~~~~~

The candidate words are ``u = 0 .. 2^A - 1`` with information bits
``a_i = (u >> i) & 1``. The coded bit j (0 to 19) is
``c_j(u) = xor over i < A of a_i M(j, i)`` with M the basis of TS 36.212
table 5.2.3.3-1 (below). The metric is

``C(u) = sum over j of sb(j) (1 - 2 (c_j(u) xor e(j)))`` (13 bits signed)

The decoder returns the u with the largest C and the first such u where
several tie. It scores 8 candidates a cycle (``u = 8 t`` to ``8 t + 7``;
candidates at or above ``2^A`` are not scored) and keeps the best in a
one-cycle compare-select loop with a strictly-greater replace, so a
resource takes ``max(1, 2^A / 8)`` cycles of scoring.

Descriptors and store layout
----------------------------

The descriptor word is given in the interface specification. The sequencer
walks the page in order and assigns the resources:

* A descriptor is skipped when a field is out of range (PRB at or above
  ``n_prb``, n_cs above 11, n_oc of 3, or a format 2 A of 0 or above 13), when its PRB is
  below the previous descriptor's, when its format differs from its PRB's
  first descriptor, when its PRB already has 36 format 1 or 12 format 2
  resources, or when the store page has no room for it.
* The j-th format 1 resource that is kept (j from 0) takes store entry j. The
  data value lies in bits 23:0 and the channel value in bits 47:24.
* The k-th format 2 resource that is kept (k from 0) takes the 24-bit half
  entries ``H = 256 - 7 (k + 1) + l`` for l = 0 to 6. Half H lies in entry
  ``H >> 1``, bits 23:0 for even H and 47:24 for odd H.
* A format 1 resource fits while ``2 (j + 1) <= 256 - 7 k``; a format 2
  resource fits while ``256 - 7 (k + 1) >= 2 j`` (j and k counted so far).

So a page holds 128 format 1 resources, or 36 format 2 resources (252
halves), or a mix. Every kept format 1 resource gives one result word. The
format 2 resources of the odd slot's page form the decode list (A, tag, descriptor index, PRB and
``e(10..19)``), latched when the odd slot's lanes finish, so the MAC can
reload that page during decoding. The even slot's walk keeps ``e(0..9)`` of
its format 2 resources in a second list. The k-th format 2 resource of the
even and the odd page are taken as the same user. No page is walked ahead of
its slot while the decode list is held or the decoder runs, so the second
list is never rewritten under the decoder.

Sequencing
----------

A slot is complete when all ``84 n_prb`` REs of each antenna arrived in
order (see the interface specification). Its lane work starts when

* the lanes are free,
* for an even slot, the decoder no longer reads store page 0,
* and the configuration has ``enable`` set and the page of the slot's
  parity was loaded for this slot number when the slot completed. A slot
  without such a page, or with detection disabled, is released at once and
  gives no results. Its page, if any, is freed.

Each descriptor page carries the number of the slot it is for, from its
header word. A loaded page whose number is neither the slot's nor one of the
next nine slots' is stale, because its own slot was lost. It is freed
without use when a slot of its parity starts or completes, so that one lost
slot never shifts later slots onto older pages. A page for a later slot
stays loaded.

For every PRB, 0 to ``n_prb - 1``, the sequencer loads the PRB's resource list into the
lanes and issues one job per antenna. Each lane reads 84 REs (symbol 0 to 6,
subcarrier 0 to 11 of the PRB), derotates, transforms and despreads them, and
writes the store. A format 1 PRB's values are drained to the store from a
drain set while the lane accumulates the next antenna. A format 2 PRB's
values are written as soon as each symbol's taps are out, with bit-masked
half-entry writes.

When all four antennas of a PRB are in the stores, the sequencer reads back
the PRB's format 1 resources one by one, and the combiner and detector form
their result words. Before the first of a slot's results, the sequencer
checks that the result buffer has room for all of them. If it has not, the
slot's format 1 results are dropped whole and counted. The decoder does the
same for the format 2 words of a subframe. A slot that ends partial, by a
fault or by the input time-out, is counted too. A status word with the count
of dropped slots is written once the buffer has room again.

After an odd slot, the decoder takes the decode list. It decodes each
resource when the slot that ended at the input just before the odd slot is
the even slot of the same subframe (its slot number is one less), that even
slot was taken for the lanes and processed into store page 0, and no
configuration was copied between the two. Otherwise it writes an erasure
word for each. An even slot that is refused, ends partial, finds no page of
its number or arrives with detection off therefore gives erasures for its
subframe, even when store page 0 still holds an even slot of the same number
from an earlier frame. The pairing is settled when the odd slot completes,
so a later slot that is lost while the odd slot still waits for the lanes or
the decoder does not change it. The subframe's format 2 words follow the odd
slot's format 1 decisions. A subframe whose odd slot is not processed gives
no format 2 words. The odd slot is then either counted as dropped or had no
page, so the control processor sees the loss in the status words or in the
slot numbers of the results.

The cyclic-shift ramp of a slot is computed when the slot starts, in about
200 + 7 ns + 7 cycles. A slot start of the other parity during that time
waits for it, so short slots may arrive back to back.

The writer gives up a slot when no RE has arrived for 17,600 cycles (two
symbol periods) while it receives a slot or waits for the next one. It then
waits for any slot start. With the front end stopped, the datapath thus
reaches a subframe boundary, and a pending ring apply completes.

Result order is fixed, except for status words: slots in order, format 1
decisions of a slot in descriptor order, then for an odd slot its
subframe's format 2 words or erasures in decode-list order. A status word
can also come between an odd slot's format 1 decisions and its subframe's
format 2 words.

Timeline and budgets
~~~~~~~~~~~~~~~~~~~~

A slot lasts 61,440 cycles (0.5 ms at 122.88 MHz). The budgets below are for
6 PRBs, the largest region; fewer PRBs take proportionally less lane time.
Lane work begins after the
slot's last grid write, because the banks are single-port and the writer
cannot be stalled (review finding R1).

.. list-table:: From the slot's last grid write to its last format 1 result
   :header-rows: 1

   * - Step
     - 2 lanes
     - 1 lane
   * - Lanes, 6 PRB-slots of 168 (or 336) cycles
     - 1,008
     - 2,016
   * - Lane, drain, store and combiner pipeline
     - 40
     - 40
   * - Last PRB's 36 results at 4 cycles each
     - 144
     - 144
   * - Output register and handshake
     - 10
     - 10
   * - Total
     - 1,202 of 1,300
     - 2,210 of 2,500

The bench's workload run measures 2,322 cycles with one lane, which is
within the limit but above this estimate, because the lane's pipeline from a
job's first read to its last drain write is about 150 cycles rather than 40.

The lanes are busy 168 cycles per PRB-slot with two lanes, which meets the
throughput limit exactly, and 336 with one. The combiner reads a PRB's resources in 36 of the
next PRB's 168 cycles and the drains write 72, so the store's single port has
60 cycles to spare. The result buffer takes 4 of its single-port cycles per
result (two writes, two reads): 144 of 168.

Decoding 36 resources at A = 13 takes 36 x 1,024 = 36,864 cycles of scoring
plus about 30 cycles a resource for the soft bits, 38,000 in all. It must end
before the next even slot's lanes write store page 0, 61,440 cycles after the
odd slot's last write, less that slot's writing time (504 cycles): about
60,900 cycles. The margin is 23,000 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - BIST index
   * - 8
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Grid bank of antenna a, slot parity p
     - 2 a + p
   * - 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - Correlation store of antenna a
     - 8 + a
   * - 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Descriptor table
     - 12
   * - 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Result buffer
     - 13

Every macro sits in a wrapper that ties A_DLY high and A_BIST_EN low with the
macro's own BIST pins tied off, puts the BIST mux on the functional pins, and
captures every DOUT bit in a register with no logic before it. A request
presented in cycle c is sampled by the macro at the end of c, and its data
leaves the capture register in cycle c + 2.

The slow-corner Liberty (1.08 V, 125 C) gives these figures, which set the
wrapper design and the hold repair of revision A:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to DOUT
     - Hold on address, data, mask
   * - 512x32
     - about 6.5 ns
     - about 0.89 ns
   * - 256x48
     - about 5.3 ns
     - about 1.06 ns on data and mask
   * - 256x32
     - about 5.3 ns
     - about 0.89 ns

With a 8.138 ns period less 0.25 ns uncertainty, the 512x32 read leaves about
0.7 ns of setup slack at its capture register, so nothing may sit between
DOUT and that register. About 1,190 macro input pins need hold delay at the
slow corner. Revision B adds 20 ps of hold uncertainty to each, so revision A
repairs these inputs to at least 60 ps of hold slack plus a margin at both
corners (review finding R8).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.138 ns (122.88 MHz, four times 30.72 Msps)
     - everything but the ring
   * - ``ring_clk``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
     - the register ring

The two clocks meet in one place, the ring's apply handshake. The request
and the acknowledge each pass a two-flop synchronizer. The core reads the
ring image only while the synchronized request is high and the image is held
still (``ring_busy`` refuses shifts), so the image is quasi-static data
qualified by the request. Its paths are bounded by ``set_max_delay
-ignore_clock_latency`` at one ``clk_core`` period and released from hold.

Each clock has its own reset (``rst_core_n``, ``rst_ring_n``), asserted
asynchronously and released through a ``reset_sync``. The interface
specification gives what each reset alone does.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - as above
     - ``test_mode = 0``, ``scan_en = 0``
   * - ``shift``
     - both at 40 ns (25 MHz)
     - ``test_mode = 1``, ``scan_en = 1``

Every flip-flop becomes a scan flip-flop after synthesis. Eight chains are
stitched by placement: chains 0 to 6 hold the ``clk_core`` flip-flops and
chain 7 the ``ring_clk`` ones, so no chain crosses a domain, and no chain
ends on a synchronizer's first stage. ``test_mode`` enables every clock gate
and bypasses the reset synchronizers. Clock gates stop each unit while it is
idle: the lanes, the combiner, the decoder and the ring image between uses.

Clock tree
~~~~~~~~~~

The tree of ``clk_core`` follows the floorplan. The SRAM band across the
middle of the core blocks Metal1 to Metal4 over its whole length, so a wire
can pass between the north and south channels only round the band's west or
east end. No net of the tree is asked to make that passage: the trunk makes
it once, at the east end, and every branch below it stays on one side.

The centre of the sinks lies on the band, where no cell can stand. The root
buffer stands beside the ``clk_core`` pin on the south edge, just east of the
south bank row. From there the trunk runs east along the south edge and north
through the east region to a junction just east of the band's east end, on
the band's middle line. This is the free point nearest the centre of the
sinks, and every region opens onto it.

.. list-table:: Regions of the tree
   :header-rows: 1

   * - Region
     - Extent
     - Trunk from the junction
     - Sinks
   * - North
     - west of the band's east end, north of its middle line
     - north through the east region, then west along the middle of the
       north channel
     - north bank row (pins south), upper half of the band (pins north),
       lane and combiner logic of the north channel, north half of the west
       strip
   * - South
     - west of the band's east end, south of its middle line
     - south through the east region, then west along the middle of the
       south channel
     - south bank row (pins north), lower half of the band (pins south),
       lane and combiner logic of the south channel, south half of the west
       strip
   * - East
     - east of the band's east end, the full height of the core
     - straight to the centre of its sinks
     - detector, decoder, sequencer, ring and BIST logic

In each region the sinks form up to three groups: the SRAM clock pins, the
clock gates and the registers. Each group hangs on a tap of its own at the
centre of its pins, at the end of its own trunk branch, and the tree builder
makes the tree below each tap. A clock gate whose registers lie on both sides
of the band stands at the junction, and a buffer beside it drives one gated
branch to each region, so that its registers are split by region like the
ungated ones. A gate whose registers lie on one side stays beside them, and
the builder makes its own tree below it.

Trunk buffers stand at most 400 um apart. The builder balances the tree
below each tap, but not the taps against each other, so the flow evens them
out afterwards. A tap whose registers arrive early gets small buffers ahead
of its branch until they reach the mean of the latest tap. The SRAM taps aim
0.42 ns before the registers' mean: a macro's read then has more time to its
capture register, and its inputs need less hold delay. Each SRAM clock pin
has a buffer of its own beside the macro, which keeps the macro's clock slew
below its limit of 0.38 ns. The tree below an SRAM tap spreads its macros by
up to 0.2 ns, so a macro that leads by more than 0.44 ns gets a small buffer
ahead of its own. Every macro then stays within 0.5 ns of the mean, the
bound on port skew, should a macro on a port path count among the port
registers.

The trunk keeps the default routing rule. At global route its wires already
run mostly on Metal4 and Metal5. The block's tightest routing lies at the
gap between the two western stores of the band, which the north and south
branches pass, and around the junction at the band's east end, which all
traffic between the channels shares. A rule of double width or spacing would
take tracks there, where none are free. The trunk's wires are at most
400 um long between buffers, so a wider wire would gain them little.

``ring_clk`` clocks the ring, north of the band near its east end. Its pin
lies on the south edge beside that of ``clk_core``, so its trunk takes the
same way to the junction and on to taps for its registers and for its clock
gate, which are evened out in the same way.

``make measure`` reports three bars of the tree on the routed layout.

* No clock net may leave its regions and come back. Its wire must stay
  within the box of the regions that its pins lie in, with 50 um to spare,
  and only a net driven from east of the band may have pins on both sides of
  it. The report also gives how far the worst wire reaches beyond the box of
  its own pins.
* The insertion delay of the ``clk_core`` registers must spread by less than
  1.43 ns at the slow corner, the spread of the tree that the builder made
  alone.
* The ``clk_core`` registers on port paths must arrive within 0.4 ns of the
  registers' mean clock arrival at the slow and the fast corner, the offset
  at which the sign-off ECO would clock them from another leaf.

With ``FLOW_MEASURE_BREAK=1`` the script first moves the cells of the longest
clock net into another region and delays a port register's clock by four
delay cells, and every bar must then fail.

Unit interfaces
---------------

The units are joined as below. Every signal is on ``clk_core`` unless it is
named for the ring. Times are in cycles of the consuming unit.

Lane jobs
~~~~~~~~~

The sequencer gives each lane one job per antenna PRB-slot:
``job_valid``/``job_ready``, ``job_prb`` (3 bits), ``job_ant`` (which of the
lane's antennas, selecting its bank and store), ``job_page`` (slot parity),
``job_f2``, ``job_wlen`` (1 to 3), ``job_count`` (resources, 0 to 36),
``job_base`` (first store entry, format 1, or ``k`` of the first format 2
resource) and ``job_list`` (resource list bank). The slot's constants are
held for the lane: group ``u``, ``ncs(l)`` for l = 0 to 6, ``in_shift``,
``f1_shift`` and ``f2_shift``.

The sequencer writes a PRB's resource list into a lane's list bank before
its first job: ``list_we``, ``list_bank``, ``list_index`` (0 to 35),
``list_ncs`` and ``list_noc``. A lane keeps two list banks, so the list of
the next PRB can be written while the current one drains.

A lane reads its bank with ``bank_req``, ``bank_ant``, ``bank_page`` and
``bank_addr`` (9 bits), and receives ``bank_rdata`` two cycles later. It
writes its stores with ``store_we``, ``store_ant``, ``store_addr`` (page x
128 + entry), ``store_din`` and ``store_mask`` (48 bits each). It reports
``noise_valid``, ``noise_prb``, ``noise_ant`` and ``noise_value`` (27 bits)
for each format 1 antenna PRB-slot, and ``ant_done`` with its PRB and
antenna once that antenna's last store write is issued. Lane writes to a
store are never stalled.

Store reads
~~~~~~~~~~~

The sequencer reads all four stores in one cycle (``rd_req``, ``rd_addr``)
only in a cycle in which no lane writes a store, and the data arrives two
cycles later. Reads never delay lane writes.

Combiner and detector
~~~~~~~~~~~~~~~~~~~~~

Each ``mrc_half`` takes, per cycle, one (h, y) pair for each of its two
antennas (h 13 bits, y 12 bits, I and Q) and returns ``conj(h0) y0 +
conj(h1) y1`` and ``|h0|^2 + |h1|^2``. ``mrc_detect`` adds the halves and
makes the format 1 decision from the PRB noise that ``chan_est`` holds, or,
for format 2, the soft bits and ``E2``. ``rm_decoder`` takes 20 soft bits, A
and a start, and returns the best word and metric.

Floorplan
---------

The outline is a rectangle of 1.5:1 with the long side east-west. Its core
area is the standard-cell and macro area over 0.56, taken after revision B's
hold and transition cells, so that revision B also stays at or below 56 % in
the same outline. The first estimate, 1.15 mm2 of cells after the tree and
repair plus 1.02 mm2 of macros, gives 3.9 mm2, or 2.42 x 1.61 mm. The outline
is fixed from the first placed design and frozen at RTL freeze.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - 512x32
     - 416.64 x 191.34
     - 8
     - 0.638
   * - 256x48
     - 596.48 x 118.78
     - 4
     - 0.283
   * - 256x32
     - 416.64 x 118.78
     - 2
     - 0.099
   * - Total
     -
     - 14
     - 1.020

* The grid banks of antennas 2 and 3 form the north row (R0, pins south),
  those of antennas 0 and 1 the south row (MX, pins north). Each row is
  4 x 416.64 + 3 x 20 = 1,727 um long from the west corner.
* The centre spine runs from about x = 420 um to 2,070 um. Its upper half
  holds stores 2 and 3 and the descriptor table (MX, pins north), its lower
  half stores 0 and 1 and the result buffer (R0, pins south).
* Two logic channels of about 490 um remain. Lane 1 and the combiner half of
  antennas 2 and 3 lie in the north channel, lane 0 and the other half in the
  south channel. Data crosses each channel from bank to lane to store.
* The west strip (x below 420 um) holds the input writer beside the ``re_``
  pins. The east region holds the detector, decoder, sequencer, ring and
  BIST logic.
* Signals use Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5
  straps that also cross the macros' Metal4 supply pins, and vertical
  TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to
  the chip. The static drop limit is 3 % per rail.
* The density along the macro pin edges is kept low for the capture
  registers and for revision B's hold cells.

Tables
------

Base sequences, phi_u(n) for n = 0 to 11 (TS 36.211 table 5.5.1.2-1):

.. code-block:: text

   u  0: -1  1  3 -3  3  3  1  1  3  1 -3  3
   u  1:  1  1  3  3  3 -1  1 -3 -3  1 -3  3
   u  2:  1  1 -3 -3 -3 -1 -3 -3  1 -3  1 -1
   u  3: -1  1  1  1  1 -1 -3 -3  1 -3  3 -1
   u  4: -1  3  1 -1  1 -1 -3 -1  1 -1  1  3
   u  5:  1 -3  3 -1 -1  1  1 -1 -1  3 -3  1
   u  6: -1  3 -3 -3 -3  3  1 -1  3  3 -3  1
   u  7: -3 -1 -1 -1  1 -3  3 -1  1 -3  3  1
   u  8:  1 -3  3  1 -1 -1 -1  1  1  3 -1  1
   u  9:  1 -3 -1  3  3 -1 -3  1  1  1  1  1
   u 10: -1  3 -1  1  1 -3 -3 -1 -3 -3  3 -1
   u 11:  3  1 -1 -1  3  3 -3  1  3  1  3  3
   u 12:  1 -3  1  1 -3  1  1  1 -3 -3 -3  1
   u 13:  3  3 -3  3 -3  1  1  3 -1 -3  3  3
   u 14: -3  1 -1 -3 -1  3  1  3  3  3 -1  1
   u 15:  3 -1  1 -3 -1 -1  1  1  3  1 -1 -3
   u 16:  1  3  1 -1  1  3  3  3 -1 -1  3 -1
   u 17: -3  1  1  3 -3  3 -3 -3  3  1  3 -1
   u 18: -3  3  1  1 -3  1 -3 -3 -1 -1  1 -3
   u 19: -1  3  1  3  1 -1 -1  3 -3 -1 -3 -1
   u 20: -1 -3  1  1  1  1  3  1 -1  1 -3 -1
   u 21: -1  3 -1  1 -3 -3 -3 -3 -3  1 -1 -3
   u 22:  1  1 -3 -3 -3 -3 -1  3 -3  1 -3  3
   u 23:  1  1 -1 -3 -1 -3  1 -1  1  3 -1  1
   u 24:  1  1  3  1  3  3 -1  1 -1 -3 -3  1
   u 25:  1 -3  3  3  1  3  3  1 -3 -1 -1  3
   u 26:  1  3 -3 -3  3 -3  1 -1 -1  3 -1 -3
   u 27: -3 -1 -3 -1 -3  3  1 -1  1  3 -3 -3
   u 28: -1  3 -3  3 -1  3  3 -3  3  3 -1 -1
   u 29:  3 -3 -3 -1 -1 -3 -1  3 -3  3  1 -1

A ring group value of 30 or 31 is taken as 0 or 1.

RM basis M(j, i), j = 0 to 19, i = 0 to 12 (TS 36.212 table 5.2.3.3-1):

.. code-block:: text

   j  0: 1 1 0 0 0 0 0 0 0 0 1 1 0
   j  1: 1 1 1 0 0 0 0 0 0 1 1 1 0
   j  2: 1 0 0 1 0 0 1 0 1 1 1 1 1
   j  3: 1 0 1 1 0 0 0 0 1 0 1 1 1
   j  4: 1 1 1 1 0 0 0 1 0 0 1 1 1
   j  5: 1 1 0 0 1 0 1 1 1 0 1 1 1
   j  6: 1 0 1 0 1 0 1 0 1 1 1 1 1
   j  7: 1 0 0 1 1 0 0 1 1 0 1 1 1
   j  8: 1 1 0 1 1 0 0 1 0 1 1 1 1
   j  9: 1 0 1 1 1 0 1 0 0 1 1 1 1
   j 10: 1 0 1 0 0 1 1 1 0 1 1 1 1
   j 11: 1 1 1 0 0 1 1 0 1 0 1 1 1
   j 12: 1 0 0 1 0 1 0 1 1 1 1 1 1
   j 13: 1 1 0 1 0 1 0 1 0 1 1 1 1
   j 14: 1 0 0 0 1 1 0 1 0 0 1 0 1
   j 15: 1 1 0 0 1 1 1 1 0 1 1 0 1
   j 16: 1 1 1 0 1 1 1 0 0 1 0 1 1
   j 17: 1 0 0 1 1 1 0 0 1 0 0 1 1
   j 18: 1 1 0 1 1 1 1 1 0 0 0 0 0
   j 19: 1 0 0 0 0 1 1 0 0 0 0 0 0

Size
----

.. list-table:: Cell budget and first synthesis, per unit
   :header-rows: 1

   * - Part
     - Budget, two lanes
     - Synthesized, one lane, with the fixes of R19 to R24
   * - Correlator lanes
     - 16,000
     - 25,800
   * - Channel estimator, combiner, detector and RM decoder
     - 8,100
     - 18,343
   * - Sequencer, cyclic-shift generator and top
     - 2,400
     - 7,238
   * - Memory wrappers with capture registers
     - 2,600
     - 3,175
   * - Descriptor table and result buffer
     - (with the sequencer)
     - 1,585
   * - Input writer, ring, BIST access, resets and clock gates
     - 1,900
     - 1,642
   * - Total
     - 31,000
     - 57,783

The first synthesis with two lanes gave about 76,000 cells (75,807, of which
47,700 in the lanes), and with one lane about 52,000. One lane is much nearer
the planned 31,000, so LANES is 1. The first routed layout was made from
55,771 cells (12,589 of them flip-flops, 1.02 mm2 of cells before scan, tree
and repair). The fixes of review findings R19 to R24 raised this to 57,945
cells (13,619 flip-flops, 1.08 mm2), of which 720 flip-flops hold the format
2 scrambling bits; the counts above are from that synthesis.

Every unit is over its budget. The lane holds 84 complex accumulators of 14
bits, a drain set of 72 values of 24 bits and two resource lists, which alone
are about 7,000 flip-flops. The back end needs six 13 x 12 multipliers for one
result every 4 cycles. No function was cut to reach the budget.

With one lane the throughput and latency limits are 336 cycles per PRB-slot
and 2,500 cycles, as the requirements state for one lane.

The first synthesis of release 1.1's RTL at LANES = 2 gives 84,440 cells
without the SRAMs, and the two-lane derivative 85,856, of a limit of 93,000.
Their cells per unit stand beside release 1.1's one-lane figures in the
section Size of the derivative.

Outline
~~~~~~~

The core is sized from the cell area after the tree, repair and revision B's
cells, plus the macros, at 56 %. The first routed layout had 1.43 mm2 of
cells, and the outline was first sized for 1.50 mm2. The fixes of review
findings R19 to R24 added about 2,200 cells, and the routed layout of run 12,
with a tie cell for every tied pin (13,400 of them), its hold cells and the
sign-off ECO's cells, has 1.55 mm2 of cells. Revision B's forecast on that
layout added about 140 cells, under 0.01 mm2, and 0.02 mm2 is kept for the placement's
spread, so the plan takes 1.58 mm2. The core is then (1.58 + 1.02) / 0.56 =
4.64 mm2, or 2,639.04 x 1,757.70 um at 1.5:1 on the site and row grid. With a
margin of 10.08 x 11.34 um for the grid, the die is 2,659.20 x 1,780.38 um.
This outline is frozen again at that size. The layout of run 14, with the
stages timed on sign-off's parasitics and the designed clock tree, has
1.52 mm2 of cells at 54.7 %, so the frozen outline leaves revision B room.

Revision B forecast
~~~~~~~~~~~~~~~~~~~

Revision B raises the hold uncertainty from 40 to 60 ps and limits every
core net's transition to 0.7 ns. ``make forecast`` reads revision A's final
layout (run 14, the layout of the signed-off run) with the flow's extraction
at the slow and the fast corner, which now carries sign-off's resistance and
corner capacitance, and finds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B forecast
     - Limit
   * - Endpoints with hold slack under 20 ps, either corner
     - 0 (SRAM inputs keep 121 ps at fast)
     - 0 to repair
     -
   * - Pins over a transition of 0.7 ns at slow
     - 541
     - about 541 cells to add or resize
     -
   * - Instances touched by the ECO
     -
     - about 541 of 84,061
     - 4 % (3,362)
   * - Delay cells, share of standard-cell area
     - 0.4 %
     - about 0.4 %
     - 10 %
   * - Utilization
     - 54.7 %
     - about 54.9 %
     - 56 %

Sign-off's own extraction of the same layout finds 594 pins over 0.7 ns at
slow, 56 at typical and none at fast. The forecast counts one cell for each
pin. The ECO touches more, because a slew buffer on a long net costs setup
time on the paths through it, which the ECO then wins back by resizing and
buffering along those paths. The SRAM inputs were repaired to the hold
uncertainty plus 60 ps, which keeps them out of B's ECO (review finding R8).

Receive-chain exclusion
-----------------------

Revisions A1 and B1 can exclude any of the four receive chains, for
example an antenna whose front end has failed or carries strong
interference. Revisions A and B do not have this function. Ring byte 2,
bits 7:4, is ``antenna_off``, bit a for antenna a. The core copies the field
with the rest of the image at a subframe boundary, and a core reset clears
it.

While bit a is set, the lane reads every RE of antenna a as zero. A zero RE
derotates to exactly zero, because the rounding term ``2^(7 + in_shift)``
shifted right by ``8 + in_shift`` is zero. The antenna then adds nothing to
h, y, E, E2, the soft bits, ``N_a``, ``Nprb`` or N2. With all four bits
clear the block behaves exactly as in release 1.0. With all four bits set,
every format 1 user is DTX and every format 2 resource is not detected,
because both tests are strict (``256 E > thr_f1 x N`` with E = N = 0).

The thresholds do not follow the number of active antennas. With no
signal, E over the noise estimate behaves as a chi-square variable of 2n
degrees of freedom divided by 2n, for n active antennas. A ``thr_f1`` set
for 1 % false alarm with four antennas (2.51 times the mean) therefore
gives ``exp(-2.51)``, about 8 %, with one. With no format
1 PRB in the slot, ``N2 = noise_floor x 256`` keeps its four-antenna value.
The control processor must therefore write ``thr_f1``, ``thr_f2`` and
``noise_floor`` for the active antenna count in the same apply as
``antenna_off`` (review finding C5). One apply copies them together.

The zeroing acts on the lane's 32-bit grid word, after the banks' read
capture registers and the antenna select, where one lane handles one
antenna at a time. It never acts between a macro and its capture register.
The word is the data input of the derotator's ``sample_re`` and
``sample_im`` registers, and the antenna is the lane's delayed select
``select_delay[1]``. The four ``cfg_antenna_off`` flip-flops run on the
ungated ``clk_core`` and load in the copy cycle, so they take an apply at
once even while every unit's clock gate is off (review finding C2).

.. list-table:: Patch of the exclusion, in gates
   :header-rows: 1

   * - Function
     - Count
     - Use
   * - Flip-flop
     - 4
     - ``cfg_antenna_off``
   * - 2:1 mux
     - 4
     - Hold each flip-flop's value outside the copy cycle
   * - 2:1 mux
     - 3
     - Select the lane antenna's bit
   * - Inverter
     - 1
     - Form the keep signal
   * - Buffer
     - 4
     - Drive the 32 AND inputs, 8 each (review finding C4)
   * - Two-input AND
     - 32
     - Zero the word
   * - Total
     - 48
     -

The four flip-flops stand beside the ring, whose image they copy, and the
rest beside the lane. Their outputs run over 1.2 mm from the ring to the
lane, past the SRAM band, and take a repeater from a spare buffer every
250 um on the way, 20 in all, so the change uses 68 spares.

The change is held as patches to a copy of the RTL, the model and the
testbench. ``make eco-source`` applies them, and the RTL of revisions A and B
stays at release 1.0.

Spare cells
-----------

Revision A's base layers carry spare cells, so that a change such as the
receive-chain exclusion can be made in metal only. Revision B keeps them,
because its ECO keeps A's logic. The pool is sized from the patch above,
about 50 cells and 4 flip-flops, which must fit anywhere in the logic
within 150 um of its drivers and loads.

A patch gate is mapped by function, not by cell name (review finding C1).
An AND can be an AND2, a 2:1 mux with one data input tied low, or a NAND
followed by an inverter. A NAND can be a NAND2, an A21OI with B1 tied low
or an O21AI with A2 tied low, and an inverter can be an inverter or a NOR2
with joined inputs. Within 150 um of any point of the logic there must be:

* 4 flip-flops and 4 buffers,
* 7 2:1 muxes and 1 inverter,
* an AND capacity of 32, counted as the AND2s, plus the muxes beyond 7,
  plus as many NANDs as find an inverter beyond the first.

Each group holds the cells below, 17 cells and 219.5 um2. Four groups meet
every count above: 20 AND2, 1 mux beyond 7, and 11 NANDs (of 16) with the
7 inverters and 4 NOR2s left give an AND capacity of exactly 32.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_and2_1``
     - 5
     - 45.4
   * - ``sg13g2_nand2_1``
     - 2
     - 14.5
   * - ``sg13g2_nor2_1``
     - 1
     - 7.3
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
   * - ``sg13g2_buf_2``
     - 1
     - 9.1
   * - ``sg13g2_mux2_1``
     - 2
     - 36.3
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.1
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5

A square lattice does not serve. A point on the edge of a logic region,
beside a macro or the die edge, sees only half of the 150 um disc, and a
lattice whose points stand half a pitch in from the edge leaves two to four
groups in reach there, so a pitch fine enough for the edges doubles the
groups inside a region. The groups are therefore placed by a greedy cover:
every point of the free rows, sampled every 10 um, must have four group
sites within 140 um, and each step takes the candidate site (on a 20 um
grid) that serves most points still short, the points with fewest
candidates weighted first. The planning reach stays 10 um inside the
rule's, for the legalizer's moves. Sites avoid the reduced-density strips
along the macros' pin edges. The cover gives about 360 groups and
80,000 um2, 1.7 % of the core. The spares are fixed after placement, so
that later legalization cannot move a group out of reach.

The room comes from the tie cells. Release 1.0 gave each tied pin a tie
cell of its own, 13,400 cells and 97,300 um2. One tie cell now serves up to
8 pins of one value within 20 um, the fanout limit of the kit's Liberty
views, which also ties the spares' inputs. The SRAMs' tied pins keep a tie
cell each. This keeps revision B at or below 56 %.

Gate inputs are tied low, outputs are left open and the gates are
``dont_touch``. The spare flip-flops are scan flip-flops with D tied low and
the reset tied inactive, stitched into the ``clk_core`` scan chains, so a
flip-flop that a change uses is still in a chain (review finding C6). Their
clock pins are on ungated leaves of ``clk_core``. A flip-flop that a change
uses holds its value with a mux on D (review finding C2). The groups are
placed after global placement by ``flow/spares.tcl``, which reads the free
rows from the floorplan, and ``make check-spares`` checks the reach at
every logic cell of a layout.

Two-lane derivative
-------------------

``pucch_detector_2l`` is the same block at LANES = 2, closed in its own
outline to 168 cycles per PRB-slot and at most 1,300 cycles of format 1
latency, with revision A's other limits. Its revision B,
``pucch_detector_2l_revb``, is revision B's ECO, unchanged, on its routed
layout. The function, the ports, the bench, the model and this
specification are those of the one-lane design. The receive-chain exclusion
stays a metal-only option of revisions A1 and B1 and is not in the
derivative's RTL.

The one-lane RTL in ``rtl`` serves both designs. The derivative's own
copies of the modules that it changes stand in ``rtl_2l`` and its design
description, ``design_2l.json``, lists them in place of the originals. A
mend of a defect that both designs share goes into ``rtl`` and into the
derivative's copy of the module, where it has one.

.. list-table:: Modules of the derivative
   :header-rows: 1

   * - Module
     - Change
   * - ``pucch_detector``
     - LANES = 2, the lanes' common drain-gap phase
   * - ``corr_lane``
     - drain writes skip every fourth cycle; a format 2 job waits for a
       gapped format 1 drain
   * - ``lane_list``
     - a third list bank
   * - ``sequencer``
     - PRB p in list bank p mod 3; a PRB's format 1 commands no sooner
       than 162 cycles after its last jobs start
   * - ``mrc_detect``
     - a PRB's threshold formed on its fourth noise report
   * - ``result_buffer``
     - a word passes straight to the output when no older word is held

Sequencing with two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 serves antennas 0 and 1, and lane 1 antennas 2 and 3. The sequencer
issues each PRB's jobs to both lanes at once, so each lane takes 84 cycles
per antenna job and the two give 168 cycles per PRB-slot, with no margin.

Both lanes drain a job into the stores in the same cycles. The combiner
reads all four stores at one address, and a read is granted only in a cycle
without a lane write. Each drain therefore leaves every fourth cycle free of
writes, at a phase common to both lanes, so a read is granted at least once
every four cycles, the rate of the halves. A drain of n resources takes
n + (n + 2) / 3 cycles, and a lane holds a format 2 job after a format 1
job for that long. Without the gaps, the reads of a full PRB fall behind by
24 of 36 in each PRB-slot (review finding D1).

The sequencer sends a PRB's format 1 commands to the combiner once all four
antennas are in the stores and no sooner than 162 cycles after its last jobs
start. A full PRB completes one cycle after that, so every PRB starts
combining a fixed time after its last jobs, whatever its resource count.

Each lane has three list banks, and PRB p uses bank p mod 3. A bank is freed
when its PRB is complete, so the list of PRB p can be walked while PRBs
p - 2 and p - 1 are in the lanes. With two banks a list of 120 descriptors on
a late PRB held the lanes 29 cycles (review finding D4).

The combiner forms a PRB's threshold product when the PRB's fourth noise
report arrives, ahead of its first resource, and the result buffer passes a
word straight to its output register when it holds no older word. The
product engine is shared with the decoder's noise mean. When a subframe's
decode starts while such a threshold is still being formed, the noise mean
starts once the engine is free, with the ``thr_f2`` and ``noise_floor``
taken at the start of the decode.

Throughput and latency with two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload's tail after the lanes' last job, measured by
``make two-lane-trace``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - End of the slot to the lanes' first job
     - 2
   * - Lanes, 12 jobs of 84 on each lane
     - 1,008
   * - End of the last job to the last PRB's first result, its gapped drain of 36 resources included
     - 92
   * - Last PRB's 36 results, one every 4 cycles
     - 140
   * - Last result to the output
     - 1
   * - Total
     - 1,243

The bench counts from the slot's last grid write and gives 1,245 cycles
against the limit of 1,300. One lane gives 2,321.

.. list-table:: Bench figures of the derivative
   :header-rows: 1

   * - Run
     - Cycles per PRB-slot
     - Format 1 latency
   * - ``workload`` (the limits)
     - 168
     - 1,245
   * - ``worst_page``
     - 167.9 (exact mean)
     - 1,245
   * - ``late_list``
     - 167.9 (exact mean)
     - 1,245
   * - ``prb4_2l``
     - 186.25 (exact mean, no limit)
     - 747

The bench prints the mean gap as ``longint'(mean + 0.5)``, a conversion that
already rounds, so a mean of exactly 168 prints 169 and a printed figure N
means a mean from N - 1 to N. ``make two-lane-bench`` therefore forms the
exact mean of the worst page from the cycle of each result word and holds
it to 168 cycles, and its latency to 1,300.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The size check allows 1.5 x 62,000 = 93,000 cells. Synthesis by unit
(``scripts/cells_by_unit.py``, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - One lane, release 1.1
     - Two lanes, release 1.1's RTL at LANES = 2
     - Two lanes, the derivative
   * - Correlator lanes
     - 25,922
     - 50,880
     - 51,284
   * - Channel estimator, combiner, detector and RM decoder
     - 18,430
     - 18,645
     - 18,928
   * - Memory wrappers with capture registers
     - 3,161
     - 3,165
     - 3,182
   * - Descriptor table and result buffer
     - 1,565
     - 1,562
     - 1,659
   * - Input writer, ring, BIST access, resets and clock gates
     - 1,646
     - 1,643
     - 1,638
   * - Sequencer, cyclic-shift generator and top
     - 7,443
     - 8,545
     - 9,165
   * - Total
     - 58,167
     - 84,440
     - 85,856

The derivative has 21,529 registers. A queue of 16 resources of 192 bits
in the combiner, the first fix of D1, took synthesis to 110,478 cells and
was replaced by the drain gaps.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the floorplan above in a larger outline. The grid banks
of antennas 2 and 3 form the north row and those of antennas 0 and 1 the
south row, the spine holds stores 2 and 3 and the descriptor table above and
stores 0 and 1 and the result buffer below, from x = 420 um to 2,070 um, and
the pins stand on the same edges. Lane 0 and the combiner half of antennas 0
and 1 are kept in the south channel, and lane 1 and the other half in the
north channel, west of the spine's east end. A first global placement holds
them there, and the channels are then lifted for an incremental placement,
so that spares, tie cells and buffers can join them. Unfenced, placement put
about half of each lane on the far side of the band from its banks and
stores. The input writer stays beside the ``re_`` pins and along the bank
rows, and the detector, decoder, sequencer, ring and BIST logic fill the
east region. ``make 2l-check-floorplan`` holds 95 % of each unit's cells on
its side of the band.

The spare pool follows release 1.1's method (section Spare cells) for the
same patch, with 25 % margin on every count at the worst point: every point
of the logic must have within 150 um at least 5 flip-flops, 9 muxes, 5
buffers, 2 inverters and AND capacity for 40 gates. Five groups meet every
count, so the cover asks for five group sites within 140 um of every point.
The clock tree, scan chains and tie cells follow release 1.1's methods. A
trunk whose loads lie beside the west end of the band, within its height,
runs out to a line beside the band, along it and back, where no L-shaped
trunk misses the macros. The ``clk_core`` flip-flops form seven chains of
3,126 or 3,127 and the ring's flip-flops chain 7 of 262.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The core is sized as release 1.0's was, from the cell area after the tree,
repair and revision B's cells, plus the macros, at 56 %. The first full
layout had 2.33 mm2 of cells unfenced and 2.38 mm2 with the lanes in their
channels, whose placement times harder and takes more repair and hold
cells. In a core sized for 2.38 mm2 it came to 56.0 %, and revision B's ECO
then stopped at the 56 % cap with slew repairs left to do. The outline is
therefore sized for 2.45 mm2: revision B's 2.39 mm2 and 0.06 mm2 of room for
its repairs. The core is (2.45 + 1.02) / 0.56 = 6.20 mm2, or 3,048.96 x
2,033.64 um at 1.5:1 on the site and row grid. With the grid margin of
10.08 x 11.34 um the die is 3,069.12 x 2,056.32 um, 6,311,093 um2. In it the
derivative routes at 55.0 % and revision B at 55.06 %. This outline is
frozen with the derivative's RTL, to be locked as the limit on the die
area.
