..
   ----------------------------------------------------------------------
   interface.rst
   Ports, word formats and ordering rules of Vasteras-LSD
   ----------------------------------------------------------------------

==========================
Vasteras-LSD Interface
==========================

.. sectnum::

Timing conventions
==================

All ports are synchronous to the rising edge of ``clk``. Cycle *n* is the clock
period that begins with rising edge *n*. A signal "in cycle *n*" is the value
that the receiving register samples at rising edge *n* + 1. A transfer on a
valid/ready port happens in a cycle in which valid and ready are both high.
The cycle of a vector's transfer on the vector port is its acceptance cycle *a*.

The ingress runs a free-running frame of 4 cycles. The frame phase of a cycle
is 0, 1, 2 or 3. The phase is 0 in the first cycle after reset (section 6.1)
and then advances by one every cycle.

Top-level ports
===============

The ports of ``lsd_top`` are listed in the following table. The west ports are
valid/ready. The east port has no ready, so the receiver must take every word.

==============  =====  =====  ============================================
port            dir    width  function
==============  =====  =====  ============================================
``clk``         in     1      core clock, 1.25 ns functional, 10 ns shift
``rst_n``       in     1      synchronous reset, active low
``chan_valid``  in     1      channel word valid
``chan_ready``  out    1      channel port ready
``chan_data``   in     256    channel word (section 3.1)
``vec_valid``   in     1      vector or configuration packet valid
``vec_ready``   out    1      vector port ready
``vec_data``    in     256    vector word (3.2) or configuration packet (3.3)
``llr_valid``   out    1      LLR word valid
``llr_data``    out    208    LLR word (section 3.4)
``scan_en``     in     1      scan shift enable
``scan_in``     in     36     scan chain inputs
``scan_out``    out    36     scan chain outputs
==============  =====  =====  ============================================

Every output comes straight from a register. Scan chain *4e* + *k* is chain
*k* of engine ``u_engine_e`` (*e* = 0 to 7, *k* = 0 to 3), and chains 32 to 35
are the top's own chains. ``scan_en`` is low in functional operation.

Word formats
============

All numbers are two's complement integers. Bit 0 is the least significant bit
of a field.

Channel word
------------

The channel word carries the 4x4 complex upper-triangular matrix R of one
channel, with a real diagonal. Its fields are given in the next table. Values
are in the units of the received values (section 3.2).

===========  ======================================================
bits         content
===========  ======================================================
[11:0]       d1, real diagonal entry of row 1
[23:12]      d2
[35:24]      d3
[47:36]      d4
[59:48]      Re r12
[71:60]      Im r12
[83:72]      Re r13
[95:84]      Im r13
[107:96]     Re r14
[119:108]    Im r14
[131:120]    Re r23
[143:132]    Im r23
[155:144]    Re r24
[167:156]    Im r24
[179:168]    Re r34
[191:180]    Im r34
[197:192]    channel index *c* (0 to 63)
[255:198]    ignored
===========  ======================================================

Vector word
-----------

A vector word (bit 255 clear) carries one received vector. The received values
are the real and imaginary parts of Q^H y, scaled by the noise level so that a
squared difference of 256 units is one LLR unit (section 5 of the
specification). The fields are given in the next table.

============  ======================================================
bits          content
============  ======================================================
[111:0]       received value *y_r* at [14r+13:14r], *r* = 0 to 7
[231:112]     a-priori LLR *A_k* at [112+5k+4:112+5k], *k* = 0 to 23
[247:232]     tag, returned with the LLR word
[253:248]     channel index *c* of the channel word to use
[254]         ignored
[255]         0
============  ======================================================

Real dimension *r* is the real part of layer *r*/2 + 1 for even *r* and the
imaginary part for odd *r* (so *y_0* = Re q1, *y_1* = Im q1, *y_7* = Im q4).
Bit *k* = 3 *r* + *j* is bit *j* of the Gray-coded 8-PAM index of dimension
*r*. A positive LLR favours the bit value 0. The a-priori LLRs range from -16
to +15.

Configuration packet
--------------------

A configuration packet (bit 255 set) carries three fields, given in the next
table. Each field is clamped to its legal range in the ingress, and only the
clamped value is used and written to the engines.

============  ==================  ==========  ==========  ========
bits          field               legal       clamped to  default
============  ==================  ==========  ==========  ========
[5:0]         node budget *B*     8 to 32     8 or 32     32
[12:8]        LLR scaling *S*     1 to 16     1 or 16     16
[24:16]       output latency *L*  170 to 320  170 or 320  320
others        ignored
============  ==================  ==========  ==========  ========

*B* is the number of node expansions of every search. The LLR scaling is *S*/16.
*L* is in cycles. The smallest legal latency, L_min, is 170 cycles (section 7
of the specification).

LLR word
--------

The LLR word carries the 24 extrinsic LLRs of one vector and its tag, as given
in the next table.

============  ======================================================
bits          content
============  ======================================================
[191:0]       extrinsic LLR *E_k* at [8k+7:8k], -127 to +127
[207:192]     tag of the vector
============  ======================================================

``llr_data`` is all zero in every cycle in which ``llr_valid`` is low, except
in cycles *e* + 2 to *e* + 9 for every cycle *e* in which ``rst_n`` is low
(section 6.1).

Port behaviour
==============

Channel port
------------

``chan_ready`` is high exactly in the cycles of phase 1 and 2 that are not
within a reset (section 6). A channel word transferred in cycle *t* is written
to the channel bank of every engine at its channel index. A vector uses the
channel word of its index that was transferred last before the vector's
acceptance cycle. A channel word transferred after the vector, even in the
next cycle, is never used by it.

Vector port
-----------

``vec_ready`` is high exactly in the cycles of phase 0 that are not within a
reset and not within a configuration hold (section 5.3). Vector number *n*
counts the vectors accepted since the last reset, from 0; configuration
packets are not counted. Vector *n* is processed by engine *n* mod 8 at vector
address (*n* div 8) mod 64.

East port
---------

The LLR word of a vector accepted in cycle *a* appears with ``llr_valid`` high
in exactly cycle *a* + *L*, where *L* is the output latency in force when the
vector was accepted. Words leave in the order the vectors were accepted. A
vector is discarded, and its word never appears, if ``rst_n`` is low in any
cycle from *a* to *a* + *L* - 2. Because the vector port accepts at most one
vector every 4 cycles and *L* is constant between configuration holds, two
words never meet at the east port.

Configuration
=============

Defaults and scope
------------------

After reset the configuration is the default of section 3.3. A configuration
packet takes effect for every vector accepted after it and for none accepted
before it, so no search runs with mixed settings.

Field clamping
--------------

A field below its legal range is replaced by the smallest legal value, and a
field above it by the largest. For example, a budget of 0 gives 8, a budget of
40 gives 32, a scaling of 0 gives 1, a scaling of 31 gives 16, a latency of 0
gives 170 and a latency of 511 gives 320.

Configuration hold
------------------

A configuration packet is accepted in a phase-0 cycle *a*. Let *v* be the cycle
of the LLR word of the last vector accepted before the packet, or *v* = *a* if
no vector is in flight. Let *p* be the first phase-0 cycle after cycle *v*.
``vec_ready`` is low from cycle *a* + 1 through cycle *p* + 3. The clamped
budget and scaling are written to all engines in the vector slot of the frame
that starts in cycle *p*, the new latency applies from cycle *p* + 4, and
``vec_ready`` is high again in cycle *p* + 4. A second packet accepted in cycle
*p* + 4 starts a new hold in the same way.

Reset
=====

Reset behaviour
---------------

``rst_n`` is registered twice at the top and twice again in every engine. The
top's own logic sees the reset through four stages as well, so every register
leaves reset in the same cycle. If ``rst_n`` is low in cycle *e*, then
``chan_ready`` and ``vec_ready`` are low from cycle *e* + 1 on, and
``llr_valid`` from cycle *e* + 2 on.
If ``rst_n`` is high in cycles *r* to *r* + 3, after being low in cycle *r* - 1,
the frame phase is 0 in cycle *r* + 4, ``vec_ready`` is first high in cycle
*r* + 4 and ``chan_ready`` first high in cycle *r* + 5.

Reset discards every vector in flight and any configuration hold, and restores
the default configuration. The SRAM contents are not cleared, so every channel
index must be written again after a reset before a vector uses it. A channel
word transferred in the four cycles before the reset reaches the engines may
be written to some engines and not others.

Ordering rules
==============

The next table gives the outcome wherever two requests can meet on one address
or resource.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - channel word for index *c* transferred in the frame after a vector that
       uses *c* (R1)
     - The vector uses the old word. The engine reads the channel bank in the
       cycle in which the vector is written to it, and the crossbar never
       writes the channel bank in that cycle.
   * - channel word for index *c* transferred before the vector
     - The vector uses the new word.
   * - configuration packet against vectors in flight
     - The packet waits until every earlier vector has left the east port
       (section 5.3), so earlier vectors use the old settings and later ones
       the new.
   * - crossbar against engine at an SRAM
     - The crossbar always wins. The engine's own access waits for a cycle
       that the crossbar does not use. The crossbar's latency never varies.
   * - result read against result write, one address
     - The write of a vector's result comes at least one cycle before its
       read, for every legal *L* and budget.
   * - result read against result write, two addresses
     - The read wins, and the write is delayed by one cycle.
   * - two writes in one cycle
     - Never happens. The request register carries one write a cycle: vectors
       and configuration in the vector slot, channel words in the two channel
       slots.
   * - reset in mid-traffic
     - Every vector in flight is discarded (section 6.1).
   * - transfer in the first cycle after reset
     - Accepted and processed normally.
   * - vector address reuse
     - Never in flight. At most 80 vectors are in flight, 10 per engine,
       against 64 addresses.

Engine bank port
================

Each engine has one bank port toward the crossbar, listed in the next table.
Every input is registered at the engine's pins, and ``bank_rd_data`` comes
from the engine's output register.

==================  =====  =====  ===============================================
port                dir    width  function
==================  =====  =====  ===============================================
``clk``             in     1      core clock
``rst_n``           in     1      reset from the top's second stage
``bank_wr_en``      in     1      write request for this engine
``bank_wr_sel``     in     2      0 channel bank, 1 vector bank, 2 configuration
``bank_wr_addr``    in     6      bank address
``bank_wr_data``    in     256    channel word, vector word or configuration
``bank_rd_en``      in     1      read request to the result bank
``bank_rd_addr``    in     6      result address
``bank_rd_data``    out    208    result word, all zero when no read returns
``scan_en``          in     1      scan shift enable
``scan_in``          in     4      scan chain inputs
``scan_out``         out    4      scan chain outputs
==================  =====  =====  ===============================================

A configuration write (``bank_wr_sel`` = 2) carries the clamped budget in
[5:0] and the scaling in [12:8]; its address and its other bits are ignored,
and ``bank_wr_sel`` = 3 is ignored. After a reset the engine's budget is 32
and its scaling 16. A result word has the format of the LLR word.
A read request held in the input register in cycle *t* returns its word from
the output register in cycle *t* + 2, and ``bank_rd_data`` is zero in every
other cycle. A vector written in cycle *w* (held in the input register) has
its result written to the result bank no later than cycle *w* + 160.
The crossbar writes a vector to an engine at most once every 32 cycles, and
a configuration only while none of the engine's results is still to be read.

If ``rst_n`` is low at the engine in cycles *e* to *r* - 1, a request held in
the input register in cycles *e* + 2 to *r* + 2 returns no word, and its bank
write may or may not be made. ``bank_rd_data`` is zero in every cycle without
a returning read from cycle *e* + 4 of the first reset on.

