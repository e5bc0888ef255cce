=======================================
Acquisition Engine Interface
=======================================

.. ============================================================================
.. interface.rst
.. Ports, packets, registers and event order
.. ============================================================================

1 Overview
==========

The engine is controlled by a baseband sequencer over two 32-bit valid/ready
links on ``clk_acq``, one for configuration packets in and one for result
packets out. Samples arrive on a 32-bit AXI4-Stream sink on ``clk_smp``. The
values that the engine computes are defined in the functional specification.
Every output is driven by a register. The handshake outputs
``s_axis_tready``, ``seq_cfg_ready`` and ``seq_res_valid`` are also gated
low by the synchronized reset of their domain, so they are low from the
moment a reset is asserted. In function mode no input reaches an output
combinationally.

2 Ports
=======

The ports are listed below by interface.

.. table:: Ports

   ===================== ===== ====== =========== =====================================================
   port                  dir   width  clock       function
   ===================== ===== ====== =========== =====================================================
   ``clk_acq``           in    1                  engine clock, 135.036 MHz (139.128 MHz second stepping)
   ``rst_acq_n``         in    1                  engine reset, active low, asserted asynchronously
   ``clk_smp``           in    1                  sample clock, 65.472 MHz, asynchronous to clk_acq
   ``rst_smp_n``         in    1                  sample reset, active low, asserted asynchronously
   ``s_axis_tdata``      in    32     clk_smp     eight 2-bit complex samples
   ``s_axis_tuser``      in    1      clk_smp     first beat of the snapshot
   ``s_axis_tvalid``     in    1      clk_smp     beat valid
   ``s_axis_tready``     out   1      clk_smp     beat accepted when valid and ready are high
   ``seq_cfg_data``      in    32     clk_acq     configuration packet word
   ``seq_cfg_valid``     in    1      clk_acq     word valid
   ``seq_cfg_ready``     out   1      clk_acq     word accepted when valid and ready are high
   ``seq_res_data``      out   32     clk_acq     result packet word
   ``seq_res_valid``     out   1      clk_acq     word valid, held with its data until accepted
   ``seq_res_ready``     in    1      clk_acq     word accepted when valid and ready are high
   ``scan_en``           in    1      shift clock scan shift enable, 0 in function
   ``scan_mode``         in    1      shift clock scan mode, bypasses reset synchronizers, 0 in function
   ``scan_in``           in    8      shift clock scan chain inputs
   ``scan_out``          out   8      shift clock scan chain outputs
   ===================== ===== ====== =========== =====================================================

Both links follow the AXI4-Stream rules. A word is transferred in a cycle in
which valid and ready are both high. Valid and data never change while valid
is high and ready is low. ``seq_cfg_ready`` is low only while the receive skid
buffer is full or ``clk_acq`` is in reset, and the receive side never waits on
the transmit side, so in operation it is high.

3 Packets
=========

3.1 Header
----------

A packet is a header word followed by the number of payload words that the
header gives. The header fields are listed below.

.. table:: Header word

   ======== ======== ====================================================
   bits     field    value
   ======== ======== ====================================================
   31:28    marker   ``4'hA``
   27:24    type     section 3.2
   23:16    tag      chosen by the sender, returned in replies
   15:0     length   number of payload words
   ======== ======== ====================================================

A word that arrives where a header is due and lacks the marker is dropped
and counted in the dropped-word count, and the receiver waits for the next
word with the marker. A header of an unknown type, or of a known type with a
length other than the one listed, is answered by an error (``BAD_TYPE`` or
``BAD_LENGTH``), and its stated number of payload words is dropped. Payload
words of a refused packet are not counted. Types 0x8 to 0xA are refused on
input as ``BAD_TYPE``.

3.2 Packet types
----------------

The packets in and out are listed below.

.. table:: Packet types

   ====== ========== ====== ======================================================
   type   name       length payload
   ====== ========== ====== ======================================================
   0x1    CONFIG     4      window start, NCO frequency, slip rate, block count
   0x2    SIGNS      1      data-bit signs of one block, bit p for period p
   0x3    CODE       32     chips, chip j in bit j mod 32 of word j / 32
   0x4    TWIDDLE    256    twiddle octant word m in payload word m
   0x5    START      0      start a hypothesis
   0x6    ABORT      0      stop any hypothesis or code load
   0x8    RESULT     10     eight peaks, grid sum, result status (out)
   0x9    STATUS     2      table flags, events and counters (out)
   0xA    ERROR      1      error code (out)
   ====== ========== ====== ======================================================

The configuration words are listed below.

.. table:: CONFIG payload

   ===== ======= =================================================================
   word  bits    field
   ===== ======= =================================================================
   0     10:0    window start S, first kept output point (0 to 2047)
   1     31:0    NCO frequency word F, phase step per sample in units of 2**-32 turn
   2     31:0    slip rate R, signed half-chip bins per period, 16 fraction bits
   3     15:0    block count N, blocks of 32 periods in a hypothesis (0 counts as 1)
   ===== ======= =================================================================

Unused bits are ignored on input and zero on output. The result words are
listed below.

.. table:: RESULT payload

   ===== ======= ===============================================================
   word  bits    field
   ===== ======= ===============================================================
   0-7   31:16   peak value, strongest first
   0-7   11:5    delay bin d of the peak
   0-7   4:0     Doppler bin of the peak
   8     27:0    grid sum of the block
   9     31:26   grid exponent G
   9     25:20   block exponent E_b
   9     17      ``snapshot_restart``: a beat with s_axis_tuser came after period 0
   9     16      last block of the hypothesis
   9     15:0    block index b
   ===== ======= ===============================================================

The result header carries the tag of the START packet of its hypothesis.

.. table:: STATUS payload

   ===== ======= ===============================================================
   word  bits    field
   ===== ======= ===============================================================
   0     0       twiddle table valid
   0     1       code table valid
   0     2       busy: a hypothesis or a code load is in progress
   0     8       event: twiddle load finished
   0     9       event: code load finished
   0     10      event: code load aborted, code table invalid
   0     11      event: abort packet taken
   1     15:0    dropped-word count
   1     31:16   lost-error count
   ===== ======= ===============================================================

The event bits gather every event since the last status packet, and the
header carries the tag of the packet that raised the latest of them. The
event bits are those gathered before the header is first offered, and later
events go to the next status packet. The flags and counters of a status
packet, and the lost-error count of an error packet, are those of the cycle
in which its header is taken.

.. table:: ERROR payload

   ===== ======= ===============================================================
   word  bits    field
   ===== ======= ===============================================================
   0     7:0     error code
   0     11:8    type of the refused packet (0 for SAMPLE_RESET)
   0     31:16   lost-error count
   ===== ======= ===============================================================

The error header carries the tag of the refused packet, or for
``SAMPLE_RESET`` the tag of the START packet of the aborted hypothesis.

.. table:: Error codes

   ====== ============== ===================================================
   code   name           cause
   ====== ============== ===================================================
   0x01   NOT_IDLE       TWIDDLE, CODE or START while not idle
   0x02   NO_TWIDDLE     CODE while the twiddle table is invalid
   0x03   NO_TABLES      START while a table is invalid
   0x04   BAD_LENGTH     known type with a wrong length
   0x05   BAD_TYPE       unknown type
   0x06   SIGNS_FULL     SIGNS while the sign queue holds two words
   0x10   SAMPLE_RESET   a hypothesis was aborted by rst_smp_n
   ====== ============== ===================================================

Counters saturate at 65535 and are cleared only by ``rst_acq_n``.

4 Operation
===========

4.1 States
----------

The engine is idle, loading a table, or running a hypothesis. A twiddle load
lasts from its header to its last payload word. A code load lasts from its
header until the code spectrum is stored, at most 10,000 cycles after its last
word with two butterfly lanes and 20,000 with one. Each packet is handled as the table below gives.

.. table:: Packet handling

   ========= ======================================== ==========================================
   packet    accepted                                 effect
   ========= ======================================== ==========================================
   CONFIG    always                                   stored, used from the next START on
   SIGNS     while the sign queue has room            queued for the next block phase
   TWIDDLE   while idle                               both tables invalid at the header, twiddle
                                                      valid after the last word, status event
   CODE      while idle and the twiddle table valid   code invalid at the header, valid when the
                                                      spectrum is stored, status event
   START     while idle with both tables valid        a hypothesis of N blocks starts
   ABORT     always, with length 0                    section 4.3
   ========= ======================================== ==========================================

A refused packet's payload is dropped. Where several conditions fail, the
first listed error code of section 3.2 is given.

4.2 Hypothesis
--------------

After a START the ingress discards beats up to the next one with
``s_axis_tuser`` set, and each block then runs 32 periods. A period fills
2,048 points, runs the 21 FFT passes and writes one matrix row. After the 32nd
period the block phase starts once the sign queue holds a word for the block
and the result made before it, of this hypothesis or the previous one, has
been sent in full. The block phase takes the oldest sign word, reads the
matrix, runs the Doppler FFT, updates the grid and the peak list and then
makes the block's result pending. After the block phase of block N - 1 the
engine is idle. Samples are taken in stream order across all periods and
stalls.

4.3 Abort
---------

An ABORT is taken in every state and is answered by a status packet with
event bit 11. While running, the hypothesis stops and no further result is
made, but a result that is already pending is still sent. During the
processing of a code load the load stops, the code table stays invalid and
event bit 10 is set. In every state the sign queue is emptied and the engine
is idle for the next packet.

4.4 Transmit order
------------------

The transmitter sends one packet at a time, whole, and chooses the next in
this order: a pending result, the SAMPLE_RESET error, a refused START, the
pending error, the pending status. The refused START and the SAMPLE_RESET
error each have their own register with its tag. All other refusals share
one pending-error register. Each register is free again from the cycle in
which the header of its packet is first offered, and a refusal that finds
its register full only increments the lost-error count.

4.5 Requests that meet
----------------------

The outcome is fixed wherever two requests can meet on one resource.

- Refused packets under result back-pressure: the receive side goes on,
  each register keeps one refusal, and a refusal that finds its register
  full is counted as lost.
- Table loads against a running FFT or a hypothesis: refused with NOT_IDLE.
- Configuration during a hypothesis: stored, and used only by the next START.
- Peaks of equal value: the cell taken first in the order of the functional
  specification stays ahead.
- Result, error and status pending together: the order of section 4.4.
- Events that arrive while a status packet is pending or being sent: they
  go to that packet until its header is first offered, and to the next
  status packet after that (section 3.2).

5 Resets
========

5.1 Reset of clk_acq
--------------------

``rst_acq_n`` low returns the engine to idle, clears the configuration to
zero, marks both tables invalid, empties the sign queue, clears every pending
packet and counter, and holds ``seq_cfg_ready`` and ``seq_res_valid`` low. It
also flushes the snapshot FIFO. ``s_axis_tready`` falls synchronously to
``clk_smp`` within three ``clk_smp`` cycles of ``rst_acq_n`` falling and
rises as section 5.2 gives. Beats accepted after ``rst_acq_n`` falls are
discarded. ``seq_cfg_ready`` rises within three ``clk_acq`` cycles of
``rst_acq_n`` rising, and a word offered in that cycle is taken.

5.2 Reset of clk_smp
--------------------

``rst_smp_n`` low holds ``s_axis_tready`` low, asynchronously from its
falling edge, and empties the FIFO. ``rst_smp_n`` aborts the hypothesis
that runs when it falls, and the abort is answered by a SAMPLE_RESET error.
A hypothesis started while ``rst_smp_n`` is low waits for the stream. For a
hypothesis started, or whose last result becomes pending, within four
``clk_acq`` cycles of the fall the outcome is free. An abort by ``rst_smp_n``
empties the sign queue, as an ABORT does, and otherwise the queue is kept.
The configuration, the tables and a code load in progress are kept.
``s_axis_tready`` rises within six ``clk_smp`` cycles of the later of
``rst_acq_n`` and ``rst_smp_n`` rising.

5.3 Reset length
----------------

Each reset must be held low for at least 8 ``clk_smp`` cycles (122.2 ns, about
17 ``clk_acq`` cycles), which covers the reset handshake of the FIFO between
the two domains. Both may be asserted together in any order.

6 Integration
=============

- ``rst_acq_n`` must also reset the sequencer's ends of both links, because
  the links have no framing other than the headers.
- ``rst_smp_n`` must also reset the snapshot memory's stream port.
- The snapshot memory sets ``s_axis_tuser`` on beat 0 of the snapshot and
  replays the snapshot from its start after its end. A snapshot holds at
  least 256 beats.
- ``scan_en`` and ``scan_mode`` are tied low in function.
