PUCCH detector interface
========================

This is what you see at the ports of ``pucch_detector``: the signals, the
words that cross them, the protocols, and what the block does on each reset,
on BIST and on faulty input. It is the reference for verification.

Ports
-----

Every port but the ring's and the clocks and resets is sampled or launched
on the rising edge of ``clk_core``. The ring's ports are on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - south
     - 122.88 MHz clock
   * - ``ring_clk``
     - in
     - 1
     - south
     - 50 MHz ring clock, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - south
     - core reset, low active, asynchronous assertion
   * - ``rst_ring_n``
     - in
     - 1
     - south
     - ring reset, low active, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - south
     - scan test: clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs (chain 7 is on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs
   * - ``re_valid``
     - in
     - 1
     - west
     - RE strobe
   * - ``re_data``
     - in
     - 128
     - west
     - antenna a in bits 32a+31 to 32a, I in the upper 16 bits
   * - ``re_slot``
     - in
     - 5
     - west
     - slot number ns, 0 to 19
   * - ``re_symbol``
     - in
     - 3
     - west
     - symbol l, 0 to 6
   * - ``re_sc``
     - in
     - 7
     - west
     - subcarrier, 0 to 71
   * - ``desc_valid``
     - in
     - 1
     - north
     - descriptor strobe
   * - ``desc_ready``
     - out
     - 1
     - north
     - descriptor accepted when high with ``desc_valid``
   * - ``desc_data``
     - in
     - 32
     - north
     - descriptor word
   * - ``ring_in``
     - in
     - 8
     - north
     - ring byte in (``ring_clk``)
   * - ``ring_out``
     - out
     - 8
     - north
     - ring byte out (``ring_clk``)
   * - ``ring_shift``
     - in
     - 1
     - north
     - shift the image by one byte (``ring_clk``)
   * - ``ring_apply``
     - in
     - 1
     - north
     - request a copy of the image into the core (``ring_clk``)
   * - ``ring_busy``
     - out
     - 1
     - north
     - shifts and applies are refused (``ring_clk``)
   * - ``bist_en``
     - in
     - 1
     - north
     - BIST owns the SRAMs
   * - ``bist_sel``
     - in
     - 4
     - north
     - SRAM index, 0 to 13
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - north
     - macro enable, write, read
   * - ``bist_addr``
     - in
     - 9
     - north
     - address (upper bit unused on 256-word SRAMs)
   * - ``bist_din``, ``bist_bm``
     - in
     - 48 each
     - north
     - write data and bit mask (low bits used on narrower SRAMs)
   * - ``bist_dout``
     - out
     - 48
     - north
     - read data, zero-extended
   * - ``res_valid``
     - out
     - 1
     - east
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - east
     - result word taken when high with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - east
     - result word

Every output is driven from a flip-flop through a buffer. ``ring_busy`` comes
from an inverted flip-flop, because the ring reset sets it asynchronously and
the kit's flip-flops reset only to 0.

RE input
--------

An RE is written on every ``clk_core`` edge with ``re_valid`` high. The port
never stalls. A slot is ``84 n_prb`` REs per antenna (``n_prb`` PUCCH PRBs,
a ring field) in the order symbol 0 to 6, and within a symbol subcarrier 0
to ``12 n_prb - 1``, with ``re_slot`` constant. Gaps between REs are
allowed, up to the time-out below.

The writer follows each slot with these rules:

* After a core reset or a BIST exit, and after any fault below, it ignores
  REs until one with ``re_symbol = 0`` and ``re_sc = 0`` (a slot start).
* A slot start is accepted when the writer is waiting for one, or when the
  previous slot completed and its ``re_slot`` is the previous one plus one
  (19 wraps to 0). A slot start with any other slot number (a jump or a
  repeat) is ignored, and the writer then waits for the next slot start.
* A slot start is refused when its bank (slot parity) holds a slot that the
  lanes have not finished reading. The slot counts as dropped (see status
  words), and the writer waits for the next slot start.
* An RE that is not the next one in order, or that carries another slot
  number, ends the slot as partial. The partial slot is dropped without a
  result, and the writer waits for a slot start (the offending RE is taken
  as one if it is).
* An ``re_slot`` above 19, ``re_symbol`` above 6 or ``re_sc`` above
  ``12 n_prb - 1`` is a fault of the same kind.
* When no RE arrives for 17,600 cycles (two symbol periods) while the writer
  receives a slot or waits for the next one, the writer waits for any slot
  start. A slot that it was receiving is dropped as partial.
* A partial slot, ended by a fault or by the time-out, counts as dropped
  (see status words).
* While the writer waits for a slot start, nothing but a refused slot start
  is counted. A faulty RE, including a slot start with ``re_slot`` above 19,
  is ignored, and a time-out drops nothing.
* A slot completes with its ``84 n_prb``-th RE. It is then processed as the
  specification describes, with the descriptor page of its parity if that
  page is for its slot number.

Descriptors
-----------

The MAC writes descriptor words with ``desc_valid``/``desc_ready``, one page
for each slot that has PUCCH resources. A page starts with a header word
that gives the slot number ``ns`` (bits 4:0, 0 to 19, other bits 0) and
selects page ``ns mod 2``. One to 128 descriptors follow. A descriptor with
``last`` set ends the page, and the 128th ends it too. The page is then
loaded, and the next word is the next page's header. ``desc_ready`` is low
during a core reset, while ``bist_en`` is high, and while the sequencer reads
the table, up to 977 cycles at a time. A header whose page is still loaded is
taken at once, and ``desc_ready`` then stays low until that page is freed.
After a core reset or a BIST exit the first word is a header.

A loaded page is used by the slot whose number it carries, when that slot
completes, and is freed once the slot's results are out and, for an odd
slot, the decode list is latched. A slot uses its page only if the page is
loaded when the slot completes. A page loaded later is not used by that
slot, and stays until it is stale. A slot with no page for its number gives
no result. A page whose slot has passed (its number is neither the slot's
nor one of the next nine slots') is freed without use at the next start or
completion of a slot of its parity, so one lost slot does not hold up the
pages behind it.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``last``
     - last descriptor of the page
   * - 30
     - ``fmt2``
     - 0: format 1, 1a or 1b; 1: format 2
   * - 29:28
     - ``kind``
     - format 1: 0 scheduling request, 1 format 1a, 2 format 1b, 3 as 0
   * - 27
     - ``s_odd``
     - n'(ns) is odd: S(ns) is removed before the 1a and 1b decision
   * - 26:24
     - ``prb``
     - PRB 0 to 5 within the PUCCH region
   * - 23:20
     - ``ncs``
     - cyclic shift of the resource after the cell ramp, 0 to 11
   * - 19:18
     - ``noc``
     - format 1 orthogonal cover, 0 to 2
   * - 17:14
     - ``a_bits``
     - format 2 information bits A, 1 to 13
   * - 29:28, 19:18, 13:8
     - ``scr``
     - format 2 only: scrambling bits 9:8, 7:6 and 5:0 (below); format 1:
       bits 13:8 reserved, write 0
   * - 7:0
     - ``tag``
     - returned in the resource's result

Descriptors of a page must be in ascending PRB order. The specification
lists when a descriptor is skipped (out-of-range fields, wrong order, a
format that differs from the PRB's first descriptor, more than 36 format 1
or 12 format 2 resources in a PRB, or no room in the store page). A skipped
descriptor gives no result.

The format 2 resources of the even and odd pages must be listed in the same
order: the k-th of each is taken as one user. A and the tag come from the odd
page. The user's scrambling sequence c(0..19) of TS 36.211 section 5.4.2
goes into ``scr``: c(0..9) in the even page's descriptor and c(10..19) in
the odd page's, ``scr`` bit i holding c(i) or c(10 + i).

Results
-------

``res_valid`` stays high with a word until ``res_ready`` takes it. The result
buffer holds 128 words.

.. list-table:: Result word, common fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``type``
     - 0 format 1 decision, 1 format 2 word, 2 format 2 erasure, 3 status
   * - 61:57
     - ``slot``
     - slot number (format 2 and erasures: the odd slot)
   * - 56:54
     - ``prb``
     - PRB of the resource
   * - 53:47
     - ``index``
     - descriptor's index in its page
   * - 46:39
     - ``tag``
     - descriptor's tag

.. list-table:: Result word, by type
   :header-rows: 1

   * - Type
     - Bits
     - Field
   * - 0
     - 38
     - ``detected`` (1) or DTX (0)
   * - 0
     - 37:36
     - ``kind`` as in the descriptor
   * - 0
     - 35
     - ``b0`` (1a and 1b)
   * - 0
     - 34
     - ``b1`` (1b)
   * - 0
     - 25:0
     - ``E``, the combined channel energy
   * - 1
     - 38
     - ``detected``
   * - 1
     - 37:34
     - A
   * - 1
     - 33:21
     - decoded bits, a(i) at bit 21 + i, zero above A
   * - 1
     - 20:8
     - best metric C, signed
   * - 2
     - 37:34
     - A
   * - 3
     - 15:0
     - slots dropped since the last status word, saturating at 65,535

Bits not listed are 0. A status word has ``slot``, ``prb``, ``index`` and
``tag`` at 0.

A subframe's format 2 resources give erasure words (type 2) when its even
slot did not reach the lanes just before the odd slot, for example when it
was refused, ended partial or found no page, or when a copy came between
the two. The specification, section Sequencing, gives the exact rule.

Dropped slots
~~~~~~~~~~~~~

A slot is dropped, and counted, when its start is refused because its bank
is still in use, when it ends partial (a fault or the input time-out), when
the result buffer lacks room for all of its format 1
results when they are due, or when it lacks room for all format 2 words of a
subframe (the subframe's words are then dropped, counted as one slot). The
datapath is never stalled. Once the count is not zero and the buffer has
room, one status word is written between two slots' results and the count
restarts from 0. Long back-pressure therefore loses whole slots and never
part of one. A status word can also come between an odd slot's format 1
decisions and its subframe's format 2 words. A slot cut by BIST entry or a
core reset is not counted, and both clear the count.

Register ring
-------------

The ring holds a 32-byte image on ``ring_clk``. On a rising edge with
``ring_shift`` high and ``ring_busy`` low, every byte moves up one place:
``image[i] := image[i - 1]``, ``image[0] := ring_in``, and ``ring_out``
shows ``image[31]`` after the edge. So a controller shifts byte 31 first and
byte 0 last, and reads the old image back on ``ring_out`` as it shifts.

On a rising edge with ``ring_apply`` high and ``ring_busy`` low, an apply
starts: ``ring_busy`` rises after that edge and stays high until the core has
copied the image and the handshake has returned. Shifts and applies while
``ring_busy`` is high are ignored. ``ring_clk`` may stop while no apply is in
flight. The core keeps its active configuration.

The core copies the image at a subframe boundary: the writer is waiting for
a slot start, the last slot it completed since it last resynchronized is odd
(or it has completed none), no slot is in the lanes or waiting for them, and
no format 1 result is still to be formed. With the front end idle, or at
power-up, that is at once. Under traffic it is the gap after an odd slot's
results. The decoder keeps the configuration that it started a subframe
with, so the two slots of a subframe always use one configuration. If the
front end stops between the two slots of a subframe or within a slot, the
copy waits for the odd slot or for the input time-out, at most 17,600 cycles
after the last RE. After a copy, the odd slot that follows is not paired
with the even slot before the copy: its subframe's format 2 resources get
erasure words.

.. list-table:: Ring image
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 0
     - ``enable``: detection on
   * - 0
     - 2:1
     - ``delta_shift``, 1 to 3 (0 as 1)
   * - 1
     - 7:0
     - ``cell_id`` bits 7:0
   * - 2
     - 0
     - ``cell_id`` bit 8
   * - 2
     - 3:1
     - ``n_prb``, PUCCH PRBs in a slot, 1 to 6 (0 and 7 as 6)
   * - 2
     - 7:4
     - ``antenna_off``, bit a excludes antenna a (revisions A1 and B1; unused in A and B)
   * - 3
     - 1:0, 3:2, 5:4
     - ``wlen`` for delta-shift 1, 2, 3 (0 as 1)
   * - 3
     - 7:6
     - ``wlen2``, format 2 window (0 as 1)
   * - 4
     - 2:0
     - ``in_shift``
   * - 4
     - 5:3
     - ``f1_shift``
   * - 5
     - 2:0
     - ``f2_shift``
   * - 5
     - 7:3
     - ``soft_shift``
   * - 6, 7
     -
     - ``thr_f1``, low byte first
   * - 8, 9
     -
     - ``thr_f2``, low byte first
   * - 10, 11
     -
     - ``noise_floor``, low byte first
   * - 12 + ns
     - 4:0
     - group u of slot ns, ns = 0 to 19

Bits not listed are unused. The image flip-flops have no reset.

In revisions A1 and B1, a set bit of ``antenna_off`` makes the lanes read
every RE of that antenna as zero, from the subframe boundary at which the
core copies the image. Both slots of a subframe therefore use one setting.
The antenna then adds nothing to any channel estimate, data value, energy,
soft bit or noise estimate. With all four bits clear the block behaves
exactly as in revisions A and B, and with all four set every format 1 user
is DTX and every format 2 resource is not detected. A core reset clears
the field with the rest of the active configuration, and the copy takes
place at once when the datapath is idle.

Write ``thr_f1``, ``thr_f2`` and ``noise_floor`` for the number of active
antennas in the same apply as ``antenna_off``. The thresholds do not follow
the antenna count: a ``thr_f1`` set for 1 % false alarm with four antennas
gives about 8 % with one, and with no format 1 PRB in a slot the format 2
noise ``noise_floor x 256`` keeps its four-antenna value. The specification
gives the derivation in section Receive-chain exclusion.

Resets
------

Core reset alone (``rst_core_n``)
  Clears the datapath and drops the slot in progress, the descriptor pages
  and the result buffer. The active configuration returns to all zeros, so
  detection is off until the next apply. ``desc_ready`` and ``res_valid``
  are low from the assertion until the synchronized release. The ring keeps
  its image, and an apply that is pending is served once the core is out of
  reset. The writer then waits for a slot start.

Ring reset alone (``rst_ring_n``)
  Resets the ring's shift and handshake control, not the image. ``ring_busy``
  rises at once with the assertion, and falls only after the synchronized
  release and after any apply in flight is cancelled or finished. A copy
  that races the reset reads a stable image. The core keeps its active
  configuration and goes on.

In both cases a port accepts its first transfer in the first cycle in which
its ready or busy signal allows it. The RE port has no ready. After a core
reset it takes REs from the clock edge at which ``desc_ready`` rises.

Each reset is released through a two-flop synchronizer on its own clock. The
core reset then passes one more register in each unit, so every unit leaves
reset on the same edge. With ``test_mode`` high these stages are bypassed:
``desc_ready`` rises three ``clk_core`` cycles earlier after a core reset,
and ``ring_busy`` falls two ``ring_clk`` cycles earlier after a ring reset. ``test_mode`` also holds every clock gate
open, so the block's results are not defined while it is high, and the ring
image is not defined from then until it is loaded again. It is meant
for scan test only.

BIST
----

While ``bist_en`` is high, ``bist_sel`` picks one SRAM (0 to 7 the grid banks,
2 a + p for antenna a and slot parity p; 8 to 11 the stores of antennas 0 to
3; 12 the descriptor table; 13 the result buffer; 14 and 15 none) and the
``bist_`` inputs drive its pins. A read request (``bist_men`` and
``bist_ren`` high) is sampled at the end of its cycle. The ``bist_`` inputs
are registered at the port, so the SRAM sees the request one cycle after the
port. With ``bist_wen`` and ``bist_men`` high, bits with ``bist_bm`` set are
written. In cycle c + 4, ``bist_dout`` shows the last word read from the SRAM
that ``bist_sel`` selected in cycle c (0 for 14 and 15, and while ``bist_en``
is low). A write without ``bist_ren`` leaves it unchanged, and a write with
``bist_ren`` returns the stored word after the masked write.

BIST entry drops the slot in progress and holds ``desc_ready`` and
``res_valid`` low. BIST exit acts as a datapath reset: the descriptor pages
are freed, the result buffer is emptied, the stores' slot numbers are
cleared, and the writer waits for a slot start. The configuration is kept.

Contention
----------

* MAC writes and sequencer reads of the descriptor table: the sequencer
  always wins. An accepted word is held and written in a free cycle, so the
  order between the MAC's writes and the sequencer's reads of the other page
  is free. A page is never read while it is written.
* Result writes and output reads of the result buffer: writes and reads take
  turns. A word is visible at ``res_data`` no earlier than four cycles after
  its write.
* An apply against a slot boundary: the copy takes place only at a subframe
  boundary as defined under the register ring. A slot start in the same
  cycle as the copy uses the new configuration.
* Lane writes and combiner reads of a store: lane writes win, and the
  combiner waits.
