..
   ----------------------------------------------------------------------
   model.rst
   Reference model of Vasteras-LSD
   ----------------------------------------------------------------------

===============================
Vasteras-LSD Reference Model
===============================

.. sectnum::

Design
======

The reference model is the bit-exact function of the detector, written in
Python 3.11 with plain integers and no package beyond the standard library.
It computes one search exactly as section 3 (Detection algorithm) of the
Vasteras-LSD Specification defines it, and packs and unpacks the words of
section 3 (Word formats) of the Vasteras-LSD Interface. A transaction-level
top on the same functions gives the expected LLR word, engine, vector address
and output cycle of every vector that the testbench sends.

The model consists of the files in the next table.

=========================  ==================================================
file                       content
=========================  ==================================================
``model/lsd_model.py``     word formats, clamping, search, LLRs, ``LsdTop``
``model/gen_random.py``    seeded random problems in the fixed-point formats
``model/test_model.py``    unit tests (``unittest``)
=========================  ==================================================

The files import each other by plain module name when ``model/`` is on the
Python path, and by relative import when they are used as the package
``model`` from the repository root.

Functions
=========

Word formats
------------

Every word is a Python integer, 256 bits for the channel word, the vector
word and the configuration packet, and 208 bits for the LLR word. The packing
functions raise ``ValueError`` on a value that does not fit its field, so the
caller saturates first. The unpacking functions return named tuples and ignore
the bits that the Interface marks as ignored. The functions are given in the
next table.

=================================================  =================================================
function                                                                        result
=================================================  =================================================
``pack_channel(values, index)``                    channel word from 16 values (d1 to d4, then
                                                   Re and Im of r12, r13, r14, r23, r24, r34)
``unpack_channel(word)``                           ``ChannelWord(values, index)``
``pack_vector(rx, priors, tag, index)``            vector word from 8 received values and 24 priors
``unpack_vector(word)``                            ``VectorWord(rx, priors, tag, index)``, raises
                                                   on bit 255 set
``pack_config(budget, scale, latency)``            configuration packet with bit 255 set
``unpack_config(word)``                            ``ConfigPacket(budget, scale, latency)``, raw
``is_config(word)``                                bit 255
``pack_llr(llrs, tag)``                            LLR word from 24 LLRs
``unpack_llr(word)``                               ``LlrWord(llrs, tag)``
``clamp_config(budget, scale, latency)``           ``ConfigPacket`` clamped to 8..32, 1..16, 170..320
=================================================  =================================================

Detection
---------

The detection functions are given in the next table. A candidate list is a
Python list of ``(distance, bits)`` tuples in list order, where bit *k* of
``bits`` is LLR bit *k*.

=====================================================================================  =========================================
function                                                                               result
=====================================================================================  =========================================
``search(chan_values16, rx8, priors24, budget, list_size=LIST_SIZE, trace=None)``      final candidate list
``llr(candidates, priors24, scale)``                                                   list of 24 LLRs, -127 to +127
``detect(channel_word, vector_word, budget, scale, list_size=LIST_SIZE, trace=None)``  LLR word with the vector's tag
``bit_distances(candidates, k)``                                                       ``(D1, D0)``, ``None`` for a missing value
``real_matrix(values)``                                                                8x8 matrix T as lists
``gray(x)``, ``pam(x)``, ``penalty(x, r, priors)``                                     Gray index, 8-PAM value, prior penalty
=====================================================================================  =========================================

``LIST_SIZE`` is the list length of the RTL package, 8, read from it when the
model is loaded.

``search`` runs exactly ``budget`` expansions and accepts any budget, so a
test can let a search run to its end. ``detect`` uses the budget and scaling
as given and raises ``ValueError`` when the channel word's index differs from
the vector's. ``search`` also takes the keyword ``radius_lag`` (default 1).
The value 0 gives a variant in which expansion *k* uses the list after
expansion *k* - 1. The variant exists only to show in the tests that the
one-expansion-late radius changes results.

Search trace
============

When ``trace`` is a list, ``search`` appends one ``Expansion`` record per
expansion, so the trace of budget *B* holds exactly *B* records. The fields
are given in the next table. Indices and metrics are listed as
``(x, metric)`` pairs.

==============  ===========================================================
field           content
==============  ===========================================================
``k``           expansion number, 0 to *B* - 1
``kind``        ``root``, ``descend``, ``pop`` or ``idle``
``radius``      radius used by the expansion, ``None`` when infinite
``level``       level of the expanded node, 9 for the root
``index``       index *x* of the expanded node, ``None`` for the root
``path``        indices of the node and its ancestors, level 8 first
``metric``      metric of the expanded node
``b``           *y_r* minus the interference, for the children's dimension
``children``    the 8 children in rank order
``stored``      entries written to the store of level ``level`` - 1, in
                rank order, ``None`` for a node at level 2
``leaves``      the 4 leaves merged as ``(distance, bits)``, ``None``
                above level 2
``candidates``  candidate list after the expansion's merge
``stores``      every store after the expansion, by level 8 to 2
==============  ===========================================================

An idle record carries only ``k``, ``kind``, ``radius``, ``candidates`` and
``stores``. Entries that are left behind in a store below a popped node stay
in ``stores``. Their metrics are at or above every later radius, so they are
never chosen, and an RTL that clears them gives the same result words but a
different store content. When the trace is compared with the RTL, only the
entries below the radius must match.

Top-level model
===============

``LsdTop`` holds the 64 channel words and the configuration, and numbers the
vectors. Its methods are given in the next table. The caller makes the calls
in the order of the transfers at the ports.

================================  ==============================================
method                            action
================================  ==============================================
``LsdTop(list_size=LIST_SIZE)``   state after reset
``write_channel(word)``           stores a channel word at its index
``configure(word)``               applies a configuration packet, clamped, and
                                  returns it
``accept_vector(word, cycle)``    returns and queues the ``Result`` of a vector
                                  accepted in ``cycle`` (may be ``None``)
``accept(word, cycle)``           ``configure`` or ``accept_vector`` by bit 255
``pop_result()``                  oldest queued ``Result``
``reset(cycle)``                  ``rst_n`` low in ``cycle``
================================  ==============================================

A configuration takes effect for every vector accepted after the call. A
vector whose channel index has not been written since the last reset raises
``ChannelUnknown``. ``reset`` restores the default configuration (32, 16,
320), sets the vector count to 0 and marks every channel word unknown. It
drops every queued result with an output cycle after ``cycle``, or all of
them when ``cycle`` is ``None``.

The fields of ``Result`` are given in the next table.

============  ===============================================================
field         content
============  ===============================================================
``number``    vector number *n* since reset
``engine``    *n* mod 8
``address``   (*n* div 8) mod 64
``channel``   channel index
``tag``       tag of the vector
``budget``    budget *B* in force at acceptance
``scale``     scaling *S* in force at acceptance
``latency``   latency *L* in force at acceptance
``accepted``  acceptance cycle *a*
``cycle``     output cycle *a* + *L*
``word``      expected LLR word
============  ===============================================================

Random problems
===============

``random_case(seed, snr_db=35.0, prior_mean=0.0, index=None, tag=None)``
returns a ``Case`` with the channel values, received values, priors, tag,
index, sent indices and bits, the number of saturated values, and both packed
words. The same seed always gives the same case, because the generator draws
from its own ``random.Random(seed)``.

The channel H has independent unit-variance complex Gaussian entries, and the
symbols are uniform on the unnormalized 64-QAM grid (real and imaginary parts
2 *x* - 7, symbol energy 42). The SNR is 42 over the noise variance N0 per
complex receive dimension. The received vector is Q^H (H s + n), with R from
a QR decomposition with a positive real diagonal. R and the received vector
are multiplied by 16 / sqrt(N0), so that a squared difference of 256 units is
one LLR unit, then rounded and saturated to 12 and 14 bits. The noise is then
11.3 units per real dimension at every SNR, and the diagonal grows with the
SNR.

Priors are 0 when ``prior_mean`` is 0. Otherwise every prior is drawn as a
consistent Gaussian LLR of the sent bit (mean ``prior_mean``, variance twice
the mean), rounded and saturated to -16 to +15. The priors are drawn last, so
a feedback pass with the same seed has the same channel, received vector,
index and tag.

The next table gives figures measured on 200 seeds per SNR, without priors,
at a budget of 32, a scaling of 16 and a list of 8.

=====  ===========  ============  =========  ==========  ============
SNR    median d     bit value     clamped    other       bit errors
(dB)   (units)      missing (%)   (%)        LLRs (%)    of entry 0 (%)
=====  ===========  ============  =========  ==========  ============
20     37           76.1          0.0        23.9        4.85
25     66           75.4          3.6        21.0        1.73
30     117          74.9          22.4       2.7         0.77
35     208          74.5          25.3       0.2         0.44
40     370          74.5          25.5       0.0         0.27
=====  ===========  ============  =========  ==========  ============

The default of 35 dB gives a diagonal of a few hundred units, but almost every
LLR is then at +127 or -127. Cases at 20 to 25 dB exercise the scaling and the
LLR arithmetic. Only one of the 1,000 cases saturated a value.

Command line
============

``python3 -m model.lsd_model`` prints one random case, its words, final list,
LLRs and LLR word. The options ``--seed``, ``--snr``, ``--prior-mean``,
``--budget`` and ``--scale`` select the case, and ``--trace`` adds one line
per expansion.

``python3 -m model.gen_random --seed N --count M`` prints one line per case
with the channel word, the vector word and the expected LLR word in hex. It
takes the same options except ``--trace``, and clamps budget and scaling as
the ingress does.

Tests
=====

The tests are run from the repository root by the command below. The result
of the last run was ``Ran 43 tests in 0.28s``, ``OK``.

.. code-block:: sh

   python3 -m unittest discover model

The tests are listed by class in the next table.

======================  ======================================================
class                   content
======================  ======================================================
``TestWords``           round trips and bit positions of all four words,
                        range errors
``TestClamp``           every field below, at and above both ends and inside,
                        and through a packet
``TestGray``            Gray table, 8-PAM values, bits of a known leaf
``TestMetrics``         matrix T, penalty, root child metrics by hand, the
                        2047 error clamp, interference of two levels
``TestNeutralChannel``  prior +8 on bit 1 with d1 = 0 gives D1 - D0 = 8 and
                        E_1 = 0 at scalings 1, 4, 12 and 16
``TestNodeStore``       one directed case per level 8 to 2, four leaves to
                        the list, store contents against the radius
``TestRadius``          radius of every expansion against the list two
                        expansions back, a case that differs from the
                        same-cycle variant
``TestSearch``          budget 8 as one root-to-leaf path, exact budget, idle
                        after finish, deepest pop, merge order, metric
                        saturation at 32767
``TestLlr``             clamping at +127 and -127, missing values, floor of
                        negative values
``TestTop``             engine, address and output cycle up to vector 519,
                        configuration scope, reset, channel write order
``TestGenerator``       seeding, feedback pass, sent bits at high SNR
======================  ======================================================

In the neutral-channel case, bit 0 carries a prior of -15 and bits 3 to 5
carry +15. Without the prior on bit 0, the four best leaves of every node
hold the same value of bit 1, because each bit value occurs at exactly four
indices, and the LLR is +127 instead of 0.

The node-store cases give the row that holds the level a diagonal of 12 and
put priors on the other dimension of the row. They run with a budget of 400,
so the search finishes, every stored sibling below the final radius is
expanded, and the sibling at rank limit + 1 is seen never to be expanded
although it is below the final radius. At levels 8 and 7 the limit of 7
covers every sibling, so the test shows the store filled and nothing dropped.

Every test was seen to fail. A scratch script, not kept in the repository,
made 67 copies of the model, each with one deliberate fault (for example the
store limit of level 6 raised to 4, the radius taken from the same
expansion, truncating instead of floor division, scaling before the prior is
subtracted, a vector address without the wrap at 64), and ran the suite on
each copy. Every copy failed at least one test, and every one of the 43 tests
failed on at least one copy. The copies were made of the model with a list
of 12, and the campaign has not been repeated with the list of 8.

Worked example
==============

The next case is given for a first check of the RTL. It is printed by
``python3 -m model.lsd_model --seed 3 --snr 22 --prior-mean 4 --scale 12``
and runs at a budget of 32 with a scaling of 12.

=================  ==========================================================
item               value
=================  ==========================================================
channel values     d1 to d4: 55, 48, 38, 9; r12: 30, -16; r13: -7, 3;
                   r14: 13, 1; r23: 30, -19; r24: -11, -29; r34: 56, 29
received values    256, 640, -198, 17, -585, 36, -21, 57
priors (k = 0..)   0, 2, 1, 2, 8, -4, -1, 1, 10, -5, -8, -6, -3, 9, 2, 3,
                   9, 6, -3, -4, 5, 1, 5, -2
channel index      52
tag                0x76fb
=================  ==========================================================

The words of the case are given in the next table in hex.

=============  ======================================================================
word           value
=============  ======================================================================
channel word   ``000000000000003401d038fe3ff5fed01e00100d003ff9ff001e009026030037``
vector word    ``3476fbf1425e74c91893dd636a0ff881044000e7feb0093db70047f3a0a00100``
LLR word       ``76fb817f7f7f81817f7f7f7f7fe88181e37fe2dd817f208121e5``
=============  ======================================================================

The final list is 5, 39, 41, 44, 48, 50, 52, 52 with bits 8c1ee5, 8c0ee5,
8c1ee4, 8c1e64, 8c1ce5, 8c1eed, 8c0ce5 and 8c0ea7. The LLRs for *k* = 0 to
23 are -27, 33, -127, 32, 127, -127, -35, -30, 127, -29, -127, -127, -24,
127, 127, 127, 127, 127, -127, -127, 127, 127, 127 and -127. For bit 0,
D1 = 5 and D0 = 41, so t = -36 and E_0 = floor(12 * -36 / 16) = -27.
Expansion 10 is the first with a finite radius (264, the list after
expansion 8). Expansion 30 is a pop at level 5, and expansion 31 a descent
at level 4.
