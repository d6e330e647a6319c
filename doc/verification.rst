..
   ----------------------------------------------------------------------
   verification.rst
   Top-level verification plan of Vasteras-LSD
   ----------------------------------------------------------------------

===================================
Vasteras-LSD Top-Level Verification
===================================

.. sectnum::

Testbench
=========

The top-level testbench ``lsd_top_tb`` instantiates ``lsd_top`` once, as
``dut``, with its default parameters, and drives only its ports. It is
written from the Vasteras-LSD Interface and the Vasteras-LSD Specification,
and it takes its expected LLR words from the reference model. Every run
reads two files that ``tests/gen_cases.py`` writes with the model into
``tests/cases/``: the stream of port operations in transfer order, and the
expected word and latency of every vector in that order. The bench presents
one operation at a time and holds its valid until the transfer, then
presents the next one in the following cycle. Because the vector port and
the channel port accept in different phases, this order still allows one
vector and two channel words in every frame.

The bench records the acceptance cycle *a* of every vector and expects its
word in exactly cycle *a* + *L*, with *L* taken from the expected entry. It
tracks the frame phase from the release of ``rst_n`` (phase 0 in cycle
*r* + 4), the configuration hold of every packet, and the discard of every
vector that a reset meets. Inputs are driven and outputs sampled at the
falling clock edge, so a value seen in the middle of cycle *n* is the value
in cycle *n*.

The files of the testbench are given in the next table.

==============================  ==================================================
file                            content
==============================  ==================================================
``tb/lsd_top_tb.sv``            testbench top ``lsd_top_tb``
``tb/lsd_gate_check.sv``        clock-gate load counts, bound into the design
                                (section 2.1)
``tests/gen_cases.py``          run generator on the reference model
``tests/gen_gate_counts.py``    loads of the node stores, paths and lists of
                                every search, from the reference model
``tests/cases/*.hex``           stream and expected words of every run, and the
                                workload's search loads, generated
``tests/run_bench.sh``          local build with Verilator and every run
==============================  ==================================================

The runs are selected by ``+test=NAME``, and the clock period by
``+period_ns``, which every run receives. For debugging, ``+verbose`` prints
every transfer, reset and word, and ``+error_limit=N`` sets the error count
at which a run stops (10 by default). The generator uses fixed seeds,
writes every run in about 2 seconds, and stamps each file with its seed.

Checks
======

The checks of the next table are made in every cycle from the first cycle in
which ``rst_n`` is low, except where the table names other cycles. A cycle
"in reset" is any cycle from *e* + 1 to *r* + 3 of a reset that is low from
cycle *e* to cycle *r* - 1 (Interface, section 6.1). ``scan_out`` is not
checked, because the scan chains are stitched in the flow.

=================  ==========================================================
port               rule checked
=================  ==========================================================
``chan_ready``     high exactly in phases 1 and 2 outside reset
``vec_ready``      high exactly in phase 0 outside reset and outside a hold,
                   low from *a* + 1 to *p* + 3 of a packet accepted in *a*
``llr_valid``      high exactly in cycle *a* + *L* of every vector that no
                   reset meets, low in every other cycle
``llr_data``       equal to the model's word when ``llr_valid`` is high, tag
                   only where the channel word was lost to a reset
``llr_data``       all zero while ``llr_valid`` is low, from cycle *r* + 8 of
                   every reset on
=================  ==========================================================

A vector accepted in cycle *a* is discarded when ``rst_n`` is low in any
cycle from *a* to *a* + *L* - 2 (Interface, section 4.3), and its expected
word is then dropped. A word due in cycle *e* + 1 therefore still leaves,
and ``llr_valid`` is low from *e* + 2 on. For a packet accepted in cycle *a*,
*v* is the output cycle of the last vector in flight, or *a* when none is,
and *p* is the first phase-0 cycle after *v* (Interface, section 5.3). A second packet accepted in cycle *p* + 4 is
counted as back to back.

A run ends 24 quiet cycles after its last word. It fails with ``BENCH FAIL``
on the tenth error, when an operation waits more than 2,000 cycles for its
transfer, when a word is still in flight 400 cycles after the stream ends,
after 60,000 cycles, or when a stream or expected file is missing. It also
fails when the number of accepted vectors differs from the stream, or when
it has not reached what the stream requires of it (section 4).

While a port's valid is low, the bench drives random data on it in every run
but the workload, and the generator sets random values in the ignored bits of
channel words, vector words and packets in the same runs.

Clock-gate loads
----------------

The gate check ``tb/lsd_gate_check.sv`` counts the loads of every clock gate
in the workload run and compares them with the cycles given in the
Specification (section 6). A counter is bound into every
``ICGx1_ASAP7_75t_L`` and counts the rising edges of its gated clock, and a
checker bound into ``lsd_top`` reads only the ports. Loads are counted from
cycle *r* + 1 of the run's only reset to the end of the run, and each gate is
found by its instance name, which is the same in the RTL and in a flattened
netlist. The four slots of an engine are summed, because the slot that takes
a search cannot be seen at the ports. The expected counts per engine are given
in the next table, for *V* vectors on the engine (engine *n* mod 8 takes
vector *n*) and *P* packets.

=====================================  ==========================================
group                                  expected loads
=====================================  ==========================================
configuration, top and engine          3 + *P* (cycles *r* + 1 to *r* + 3 of the
                                       reset, one per packet)
channel register, spare context        *V*
slot contexts and list priors          *V*
LLR capture and first entry            *V*
LLR select and difference stages       8 *V* each
LLR register of each group             *V*
node stores of each level              the model's count, summed over the
                                       searches
paths of each level                    the model's count before the last
                                       expansion, and the level chosen by the
                                       last expansion for the engine's last
                                       four searches
candidate lists                        the model's count of level-2 expansions
=====================================  ==========================================

``tests/gen_gate_counts.py`` replays the workload's stream through the
reference model, checks every LLR word against the expected file, and writes
the three model counts of each search to ``tests/cases/workload_gates.hex``.
It traces one expansion beyond the budget to find the node that the last
expansion chooses. The workload accepts a vector in every phase-0 cycle at a
budget of 32, so every search but the last four of an engine is followed in
its slot by a search that starts in its last stage-4 cycle, and its last path
load is dropped. The check refuses a run that is not at full rate and budget
32 or has a second reset, because it cannot tell then which searches are
followed. It prints ``GATES PASS`` after the bench's verdict, or one
``BENCH FAIL gate check`` line for each group that differs (at most ten) and
their number, and ``tests/run_bench.sh`` fails the workload when
``GATES PASS`` is missing.

The check is not part of the sign-off tool's bench, because the tool requires
a bench that does not reach inside the design, and a bound counter does. On
a copy of the project whose ``designs/lsd_engine.json`` named the file, the
tool's design check failed with ``bench/inside: 2 places where the bench
reaches inside the design``, one for each ``bind``. The design descriptions
therefore name only ``tb/lsd_top_tb.sv``, and the tool's bench, mutants and
coverage run without the check (section 8.3).

Stimulus format
===============

Each line of a stream file holds one operation of 288 bits, with the
operation in [287:280], a count in [279:256] and a word in [255:0]. The
operations are given in the next table.

====  ===========  ===========================================================
code  operation    action
====  ===========  ===========================================================
00    end          count of vectors in the run, word bits as goals (section 4)
01    channel      channel word on the channel port until its transfer
02    vector port  vector word or configuration packet until its transfer
03    idle         no valid for count cycles
04    reset        ``rst_n`` low for count cycles
05    pair         channel word together with the vector-port word of the
                   next line, until both have transferred
====  ===========  ===========================================================

Each line of an expected file holds one vector of 224 bits: flags in
[223:220] (bit 220 for a tag-only check), the latency *L* in [219:208] and
the LLR word in [207:0].

Runs
====

The runs are given in the next table. They are selected by the plusargs in
the first column, and the design review rows they cover are named by their
subject.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 50 18 18

   * - plusargs
     - content
     - review row
     - must reach
   * - ``+test=workload``
     - 600 vectors, one in every phase-0 cycle, with a new channel word in
       each channel slot, random channels at 20 dB, first and feedback
       passes alternating, budget 32, scaling 16/16, *L* = 320. Prints
       ``FIGURE cycles_per_vector``, ``latency_max_cycles`` and
       ``latency_min_cycles``. This run is also the power activity.
     - fixed latency for every engine
     - figures
   * - ``+test=reset``
     - Reset with 12 vectors in flight after a non-default configuration,
       vector and channel transfers in the first phase-0 and phase-1 cycles
       after reset, a one-cycle reset during a configuration hold, a packet
       in the first cycle after reset, resets in cycles *a* + *L*,
       *a* + *L* - 1 and *a* + *L* - 2 of a vector (the last one 20 cycles
       long), then the defaults checked bit-exactly.
     - reset behind clock gates, reset in mid-traffic
     - first-cycle transfers, discards, reset in a hold, a word in cycle
       *e* + 1
   * - ``+test=config``
     - Traffic at full rate through *L* = 320, 170, 171, 173, 172 and 320,
       with budgets 8 to 32 and scalings 1/16 to 16/16, including budget 32
       at *L* = 170. The last words before each packet leave in all four
       phases. Two packets back to back, and one with no vector in flight.
     - configuration hold
     - holds with and without vectors in flight, back-to-back packets
   * - ``+test=clamp``
     - Packets with every field below and above its range (budget 0, 7, 33,
       40 and 63, scaling 0, 17 and 31, latency 0, 169, 321 and 511), then
       the legal limits, each followed by 8 vectors with priors.
     - out-of-range configuration
     - hold with vectors in flight
   * - ``+test=race``
     - 24 vectors on one channel index at a time, each followed by new words
       for that index in both channel slots of the next frame, so every
       engine sees the rewrite three times. The generator checks that each
       vector's result differs with either new word.
     - channel rewrite race
     - rewrite in slot 1 and slot 2 on all 8 engines
   * - ``+test=feedback``
     - First passes without priors and feedback passes with priors from the
       first-pass LLRs, at scalings 12/16 and 5/16, and the neutral-channel
       case (d1 = 0, prior +8 on bit 0, expected LLR 0).
     - scaling with priors
     -
   * - ``+test=overflow``
     - The 12 directed problems of section 5, whose results depend on the
       store limit of their level, each on every engine and in every search
       slot among fillers at 30 and 40 dB (480 vectors), then 10 problems at
       the value limits (all-zero channel and received values for ties,
       full-scale values that reach the error and metric clamps, priors of
       -16 and +15).
     - node-store limits
     -
   * - ``+test=backpressure``
     - 96 vectors at 14 to 35 dB with random idle gaps, channel words
       between vectors, vectors presented in every phase, channel and vector
       words presented together, and random data while valid is low.
     - west-port backpressure
     - valid held while ready is low on both ports
   * - ``+test=latency``
     - One vector at each latency from 170 to 320 in ascending order, each
       after a packet that also sets a random budget and scaling, so that
       every packet waits for the word before it.
     - fixed latency for every engine
     - a word at every legal latency, hold with vectors in flight

The goals in the last column are carried in the end operation of the stream,
and a run that misses one fails. The race goal counts a channel transfer for
the index of the last vector in cycle *a* + 1 (slot 1) or *a* + 2 (slot 2),
per engine *n* mod 8. The latency goal counts a checked word at every
latency from 170 to 320.

Directed store problems
=======================

Each problem of the overflow run is a channel, a received vector and priors
that were found by hill climbing on the reference model
(``tests/gen_cases.py --search-store LEVEL``). The generator checks every
problem again before it writes the run: the result at a budget of 32 must
change when the store limit of its level alone is set to each value of the
next table, and the model trace must show that level's store filled to its
limit with a further sibling below the radius. At levels 8 and 7 the limit
equals the 7 siblings, so the store can fill but never overflow.

=====  =====  ================  ============================================
level  limit  changing limits   meaning
=====  =====  ================  ============================================
8      7      3                 a root child of rank 4 or above is used
7      7      6                 the level-7 sibling of rank 7 is used
6      3      2 and 4           exactly 3 siblings are kept
5      3      2 and 4           exactly 3 siblings are kept
4      2      1 and 3           exactly 2 siblings are kept
3      2      1 and 3           exactly 2 siblings are kept
2      2      1 and 3           exactly 2 siblings are kept
=====  =====  ================  ============================================

At level 8, about two processor-hours of search found no problem whose
result changes with a limit of 4 to 6, because the search must leave
every deeper store before it takes the later root children, and 32
expansions rarely allow that. A fault that keeps 4 to 6 root children can
therefore pass this run.

A fault can sit in one engine or in one search slot alone, so every problem
is run on every engine and in every slot. At full rate engine *n* mod 8
takes vector *n* and starts its searches in the four slots in turn. Each
engine runs a cycle of the 12 problems and 3 fillers four times, starting
at its own offset. The cycle length of 15 is odd, so the four passes of a
problem through its engine fall in four different slots. The generator
checks this arithmetic, and a simulation of a copy of the RTL with a print
at every search start showed each problem in all four slots of all eight
engines.

Design review coverage
======================

The next table gives the bench coverage of each row of the Vasteras-LSD
Design Review, by its subject.

=====================================  ======================================
review row                             bench coverage
=====================================  ======================================
channel rewrite race (R1)              ``race``, and the rule for a word
                                       before the vector in every run
scaling with priors (R2)               ``feedback`` at 12/16 and 5/16,
                                       priors also in ``workload``,
                                       ``config``, ``clamp``, ``reset``
node-store limits (R3)                 ``overflow``, bit-exact on every
                                       engine and slot (section 5)
reset behind clock gates (R4)          ``reset``, defaults after a
                                       non-default configuration
out-of-range configuration (R5)        ``clamp``
fixed access latency (R6)              every run checks *a* + *L* exactly on
                                       all 8 engines, ``latency`` at every
                                       legal *L*, the 7-cycle access itself
                                       is internal to ``lsd_top``
engine area (R7)                       not a bench item
=====================================  ======================================

Readings of the Interface
=========================

The bench takes the following readings where the Interface leaves room or
where its check differs from the Interface:

* ``llr_data`` is judged zero while ``llr_valid`` is low in every cycle but
  *e* + 1 to *r* + 7 of a reset that is low from cycle *e* to *r* - 1. The
  Interface excepts cycles *e* + 2 to *r* + 8 of such a reset (*e* + 2 to
  *e* + 9 of every low cycle), so the bench leaves cycle *e* + 1 unjudged,
  and it judges cycle *r* + 8, where a discarded vector's word may still be
  on ``llr_data`` after a one-cycle reset. The bench's runs meet no such
  word there.
* A vector whose channel index was written only before the last reset is
  checked for its tag and output cycle only, because the Interface requires
  every index to be written again after a reset.
* The data of a port is judged only in its transfer cycle. The bench keeps
  data stable while valid waits for ready, and drives random data while
  valid is low.
* When the last word in flight leaves in the cycle of the packet itself, no
  vector counts as in flight, which gives the same *v* = *a* either way.
* ``scan_out`` is left unchecked (Specification, section 6).

Results
=======

The runs were made with ``tests/run_bench.sh`` on the RTL of commit b8ab85e,
built from ``rtl/engine.f`` and ``rtl/top.f`` by Verilator 5.046 at a clock
period of 1.25 ns. The results are given in the next table. The times are
wall-clock times of the simulation alone, on a shared machine.

=================  ======  ======  ========  ==================================
run                result  cycles  time (s)  figures
=================  ======  ======  ========  ==================================
workload           PASS    2,756   0.27      cycles_per_vector 4.00, latency
                                             320 to 320 cycles
reset              PASS    2,167   0.23
config             PASS    2,132   0.23
clamp              PASS    1,920   0.21
race               PASS    468     0.06
feedback           PASS    948     0.10
overflow           PASS    2,316   0.25
backpressure       PASS    995     0.11
latency            PASS    38,012  3.64
all                PASS    51,714  5.11
=================  ======  ======  ========  ==================================

The same runs also passed with every register and memory of the RTL started
at random values (Verilator ``--x-initial unique``, seeds 1 to 5) and at all
ones, built with assertions, on the RTL of commit 47d8feb. That commit
changes only assertion code, so that ``load_overrun`` of ``lsd_loader`` and
``list_overrun`` of ``lsd_llr_unit`` are judged only after the first reset,
because the engine's reset stages themselves start at random values.

With the gate check, ``tests/run_bench.sh`` was run again on the RTL of
commit 25c0256, with the working tree at commit b80fd06. All nine runs
passed, in 5.26 s of simulation, and the workload printed ``GATES PASS 641
gates in 257 groups, 63438 loads``. The check lengthens the build by about
12 to 16 s (53 s twice without it, 64 s and 69 s with it, on two threads of
a shared machine), and the runs by less than their spread. ``make ci``
runs ``tests/run_bench.sh`` as its step ``gate-check``, beside the tool's
bench, so the check is part of CI.

Sign-off tool
-------------

The sign-off tool's own checks were run on the RTL of commit b8ab85e with the
runs and cases of this revision, by the commands below, at both levels. The
results are given in the next table.

::

    signoff run signoff/lsd_top.toml --only lock,design,bench,mutants,coverage
    signoff run signoff/lsd_engine.toml --only lock,design,bench,mutants,coverage

====================  =========================================================
check                 result
====================  =========================================================
bench, both levels    PASS, 9 runs, cycles_per_vector 4.0, latency 320 for
                      every vector
coverage, top         PASS, 100% of lines (758) and of branches (199)
coverage, engine      PASS, 100% of lines (624) and of branches (151)
mutants, top          PASS, 30 of 30, control 19 of 20 and 1 proved equivalent
mutants, engine       PASS, 26 of 30, control 17 of 20 and 1 set aside
====================  =========================================================

The mutant counts before and after the changes of this revision to the
overflow run and the new latency run are given in the next table. The RTL is
the same in both, and the tool draws the same mutants.

===================  ===============  ===============
mutants              before           after
===================  ===============  ===============
top, all             29 of 30         30 of 30
top, control         17 of 20         19 of 20
engine, all          26 of 30         26 of 30
engine, control      17 of 20         17 of 20
===================  ===============  ===============

The latency run catches the top's mutant that moves the release of latency
294 (one comparator of the release line in ``lsd_scheduler``), because no
earlier run used 294 or 278. The overflow run now catches the two mutants
that clear the valid bits of the level-7 store of slot 1 in ``u_engine_0``
alone, because before this revision no level-7 problem ran on that engine.

Surviving mutants
-----------------

Each surviving mutant was traced in the netlist that the tool mutates. None
changes an output, for the reasons given in the next table, so no test of
the ports can catch it. The tool's own proof did not finish within its time
limit on any of them. Four of them load a gated register group in cycles that
the Specification excludes (section 6), and the gate check of section 2.1
catches those four, as shown below.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - reason that no output changes
   * - Engine, bit 8 of the accumulated value held at 0 in the rank-select OR
       of ``lsd_expand`` (``sorted_metric``).
     - The order of the children is strict and total, so the ranks are a
       permutation of 0 to 7. Exactly one child has rank *p*, and the value
       accumulated before it is zero.
   * - Engine, ``replace`` inverted in the condition of the valid-bit load of
       the store of slot 2, level 5 (``lsd_node_store``).
     - In the netlist this condition is the priority term that keeps the
       empty step from overriding a replace. The load itself keeps its own
       condition. Inverted, the term blocks every empty step of that store,
       and adds none because replace and empty never meet. Only the emptying
       is lost. Emptying is redundant, because the store of a level is
       compared only while a node at or below that level is expanded, and
       the search reaches such a node only by a descent through the level
       above, which replaces the store first (Specification, section 3.3).
   * - Engine control, ``slot[s] && write`` held at 0 in the empty term of
       slot 1, level 6. Top control, ``below_write[5]`` held at 0 in
       ``u_engine_3``.
     - Both only remove empty steps, as above.
   * - Engine, ``write`` held at 1 in the clock-gate enable of path level 7
       of slot 1 (``lsd_path_store``). Engine control, the level select held
       at 1 in the enable of path level 2 of slot 2.
     - At level 7 the extra loads come only in cycles without an expansion
       in progress or in the cycle in which a new search starts in the slot,
       and a search writes every path level when it first chooses a node at
       that level, before any read. At level 2 the index is loaded at every
       path write of the slot, but a slot writes its path once per
       expansion, at stage 5, so no extra load falls between the write of
       the level-2 index and its read at stage 4 of the next expansion.
       The gate check catches both.
   * - Engine, ``stage2_work`` held at 1 (``lsd_expand``). Engine control,
       ``stage1_work`` held at 1, which drives only ``stage2_work``.
     - A slot keeps expanding after its last expansion. Its list is read
       in its next stage-5 cycle, and the first extra merge takes effect at
       the end of that cycle. A search that has finished has no node left,
       so its extra expansions change nothing. A new search clears the list
       in its first expansion and replaces every store level and path level
       in its first descent, which the infinite radius of its first
       expansions guarantees, before any of them is used.
       The extra expansions of a finished search still load the slot's
       list, store and path registers, which the gate check catches in
       both.

Every survivor was also simulated. A copy of the RTL with the changes made
by hand (every empty step removed, every path-level enable held on, and
``stage1_work`` and ``stage2_work`` each held at 1) passed the nine runs and
six random runs of 1,600 vectors each (budgets 8, 13, 20 and 32, 0 to
40 dB). The tool's own builds of the survivors passed the same random runs.
A valid-bit fault of the same store that loads the valid bits in every cycle
without a replace was caught by six of the nine runs.

Gate-level runs of the sign-off tool were not run.

Every check of section 2 and the watchdog were seen to fail against a
timing-only stand-in of ``lsd_top`` with one fault each, given in the next
table. The stand-in is not part of the repository.

==============================================  ==============  ==============
fault                                           run             detected by
==============================================  ==============  ==============
hold 4 cycles too long                          config          ``vec_ready``
one word 1 cycle late                           backpressure    ``llr_valid``
one LLR bit inverted                            race            ``llr_data``
``chan_ready`` low in cycle *r* + 5             reset           ``chan_ready``
``llr_data`` not zero while invalid             workload        ``llr_data``
``vec_ready`` high in cycle *e* + 1             reset           ``vec_ready``
latency 321 not clamped                         clamp           ``llr_valid``
``vec_ready`` stuck low                         race            ``vec_ready``,
                                                                watchdog
word due in cycle *e* + 1 discarded             reset           ``llr_valid``
stream file missing                             overflow        file check
==============================================  ==============  ==============

The latency goal was seen to fail on the RTL with a stream that leaves out
latency 294.

Clock-gate check
----------------

The Specification gives the cycles in which every gated register group loads
(section 6). The table was compared with a simulation of the RTL that
recorded every gated clock pulse of ``u_engine_0`` and of the top's
configuration gate in all nine runs, together with that engine's vector
writes, configuration writes and search starts, with the searches taken from
the reference model. No pulse was missing or extra in any run. In ``reset``
only the configuration gates were compared, because its resets cut searches
short. The probe reads the engine's signals and is not part of the
repository.

The gate check of section 2.1 was seen to fail on copies of the RTL with one
enable held on and on a missing or short count file, as given in the next
table. The copies are not part of the repository.

=============================================  =========  ==========================
fault                                          bench      gate check in ``workload``
=============================================  =========  ==========================
``write`` held at 1 in the enable of path      pass       fail, path level 7 of 5
level 7, slot 1                                           engines, 1 or 2 loads over
level select held at 1 in the enable of path   pass       fail, path level 2 of all
level 2, slot 2                                           engines, 328 to 380 over
enable of the LLR register of group 4 held     fail       fail, group 4 at 363 loads
at 1                                                      on every engine
``pop`` held at 1 in the shift of the store    fail       fail
of level 4, slot 3
``tests/cases/workload_gates.hex`` missing     pass       no ``GATES PASS``, the run
                                                          counted as failed
the same file cut to 300 entries               pass       fail, no entry for vector
                                                          300
=============================================  =========  ==========================

The tool's mutant runs were repeated on the RTL of commit 25c0256, each with
an output folder of its own, by the commands below. Each drew the same
mutants as the runs of section 8.1 and gave every mutant the same verdict, so
the counts are unchanged, as the next table gives. The tool's bench does not
contain the gate check.

::

    signoff run signoff/lsd_engine.toml --only mutants -j 2 --out build/cgwork/mut_engine
    signoff run signoff/lsd_top.toml --only mutants -j 2 --out build/cgwork/mut_top

===================  ===============  =================================
mutants              before           after
===================  ===============  =================================
engine, all          26 of 30         26 of 30
engine, control      17 of 20         17 of 20, 1 set aside
top, all             30 of 30         30 of 30
top, control         19 of 20         19 of 20, 1 proved equivalent
===================  ===============  =================================

The gate check was then run on the tool's own mutated netlists. The tool's
bench build of each run, with ``tb/lsd_gate_check.sv`` added to its command
line and its generated files copied, ran the workload once with no mutant
and once with each drawn mutant switched on (``+signoff_mutant=N``, seed 1).
With no mutant both levels printed ``GATES PASS 641 gates in 257 groups,
63438 loads``. The survivors gave the results of the next table.

==============================================  =========  ==============================
survivor                                        bench      gate check in ``workload``
==============================================  =========  ==============================
engine, path level 7 of slot 1                  pass       fail, 5 of 257 groups, for
                                                           example ``u_engine_0`` path
                                                           level 7 at 85 loads against 83
engine control, path level 2 of slot 2          pass       fail, 8 groups, ``u_engine_0``
                                                           at 1,221 against 893
engine, ``stage2_work``                         pass       fail, 120 groups, ``u_engine_0``
                                                           lists at 918 against 891
engine control, ``stage1_work``                 pass       fail, as ``stage2_work``
engine, rank-select OR and valid-bit replace    pass       pass
engine control and top control, empty steps     pass       pass
==============================================  =========  ==============================

Counted in the tool's bench, the check would raise the engine to 28 of 30 and
19 of 20. These two figures come from the replay and not from the tool. At
the top the check adds nothing, because the only survivor there removes
empty steps. The replay scripts are not part of the repository.
