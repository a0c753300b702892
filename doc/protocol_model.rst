.. ============================================================================
.. protocol_model.rst: model check of the window refill protocol
.. ============================================================================

=====================================
Window refill protocol: model check
=====================================

1 Design
========

The window refill protocol joins the slices and the prefetcher. A slice sends
an OPEN message and credit strobes on its return lane, the prefetcher reserves
staging slots in order and issues reads, the packet buffer answers in any
order, and the head slot leaves on the fill bus to the slice, which drops beats
of an older epoch. Two Murphi models check this protocol before its RTL is
relied on. They are run by ``make model`` outside CI, with rumur generating C
that is compiled with ``-O2 -mcx16`` and run on one thread under a limit of
300 s per model.

The message model (``model/murphi/pwe_messages.m``) treats every transfer as
an atomic message and lets the components act in any interleaving. A message
that arrives in a state that does not expect it is an assertion failure. The
pipeline model (``model/murphi/pwe_pipeline.m``) advances the whole engine by
one clock cycle per rule, with every register between the command stage, the
return lanes, station ST2, the scheduler, the staging buffer and the fill
input registers. It holds the per-core tables of the slice and the prefetcher
and has only the stalls and bypasses of the plan: the fill write's priority
over a load, the one-command register per core, the wait of ADVANCE, LOAD and
OPEN, and no bypass of any register.

2 Sizes
=======

Both models are reduced to the smallest size at which requests of two cores
collide in the staging buffer and at the scheduler. The sizes are listed below.

.. table:: Model sizes

   ==========================  ===================  ===================  ============
   Parameter                   Message model        Pipeline model       Design
   ==========================  ===================  ===================  ============
   Cores                       2, symmetric         2, in slices 0, 1    16 in 4
   Beats per half              1                    1                    32
   Packet length, halves       1, 2, 3              core 0: 2, 3         1 to 32
                                                    core 1: 3, once
   Staging slots               2                    2                    64
   Epoch                       mod 4                mod 4                mod 4
   Return lane entries         2 per core           registers as built   registers
   Response order              any                  any, one per cycle   any
   ==========================  ===================  ===================  ============

With one beat per half, a model packet of one, two or three halves stands for
a LENGTH of 1 to 2048, 2049 to 4096 and 4097 to 6144 bytes. The data of a beat
is its identity, the epoch and the packet beat, so a data check means that a
half never holds a beat of another epoch or another logical half. The packet
buffer poisons every beat, so a poison bit that survives an invalidation is
seen at a half past the packet end.

3 Properties
============

The properties are listed below. Each assertion sits at the point where the
message or beat is received.

.. table:: Checked properties

   ====================================  ===========  ===========  ==========================================
   Property                              Messages     Pipeline     Meaning
   ====================================  ===========  ===========  ==========================================
   valid half holds its own beats        invariant    invariant    Every packet beat of a valid half is
                                                                   present with the window's epoch and the
                                                                   half's logical index, and a beat past the
                                                                   packet end has no poison bit
   load reads a beat of another epoch    (invariant)  assertion    A LOAD that executes reads only such beats
   credit count above 2                  assertion    assertion    A credit never raises a count above 2
   credit of another epoch               assertion                 A credit strobe belongs to the window that
                                                                   the prefetcher holds
   OPEN out of sequence                  assertion    assertion    Every OPEN message carries the epoch after
                                                                   the prefetcher's
   credit for a half without beats       assertion    assertion    The scheduler never holds a credit for a
                                                                   half past the packet end
   fill beat for a closed window         assertion    assertion    No beat is sent to a core with no window
   fill beat for a valid half            assertion    assertion    A beat of the current epoch never lands in
                                                                   a half that is valid
   fill beat from two OPENs back         assertion    assertion    Only the current and the previous epoch are
                                                                   in flight, so the 2-bit epoch never aliases
   first beat of an OPEN is beat 0       assertion    assertion    Beats leave the staging buffer in
                                                                   reservation order, and an epoch's first
                                                                   beat is packet beat 0
   every OPEN receives its first beat    liveness                  From every state the first-beat flags of
                                                                   all cores can clear
   every command port drains             liveness                  From every state every command register
                                                                   can empty
   no stuck state                        deadlock     deadlock     Some rule is always enabled
   ====================================  ===========  ===========  ==========================================

Rumur's liveness is the property that a state satisfying it stays reachable
from every reachable state. It is checked in the message model only, because
its proof over the pipeline model's state space does not end within the limit.
Deadlock in the pipeline model is vacuous, since the clock rule is always
enabled.

4 Decisions
===========

The models had to fix the following points, which the plan leaves open. The
RTL and the testbench must follow them.

1. A command that executes at an edge wins over the updates that other stages
   make at the same edge. An OPEN clears both valid bits, every poison bit and
   sets the first-beat flag even when the delayed self-validation of an
   ADVANCE or the write of a fill beat from the fill input register falls on
   the same edge. The fill write compares the beat's epoch with the epoch
   before the edge, so its data may still enter the SRAM, but its valid,
   poison and first-beat updates are discarded.
2. The scheduler takes the credit and moves to the next half when it picks a
   core. A pick of a core whose OPEN message is applied in the same cycle is
   cancelled, and the scheduler picks again in the next cycle.
3. A scheduler job keeps its own copy of the epoch, the half and the beat
   range. A request issued in the cycle in which an OPEN stops the job belongs
   to the old epoch in every field and is dropped by the slice.
4. Only a fill beat that is written, one of the current epoch, takes the SRAM
   pair from a load. A dropped beat does not stall the load.
5. A command enters the core's command register at the accepting edge and
   executes at the next edge at the earliest, which is where its wait is
   decided. The credit strobe, the invalidation, the OPEN message register
   and, in the RTL, the self-validation of a half that holds no packet beat
   are set at that edge. The pipeline model still self-validates one edge
   later.

The rule that a credit is applied before an OPEN of the same core in the same
cycle cannot be reached. An OPEN message reaches the prefetcher two cycles
after a strobe from an ADVANCE executed one cycle earlier, and an ADVANCE
after an OPEN needs a half that the OPEN's own fetch has filled. The pipeline
model with the order reversed finds no error. The rule stays, as it costs
nothing.

5 Results
=========

The runs below were made with rumur 2025.02.02 and gcc on one thread, with
the state set unpacked (``--pack-state off``).

.. table:: Model runs

   ===============  ==========  ============  ========  ======
   Model            States      Rules fired   Time, s   Result
   ===============  ==========  ============  ========  ======
   pwe_messages     4,883,928   22,475,950    219       pass
   pwe_pipeline     943,470     7,883,650     146       pass
   ===============  ==========  ============  ========  ======

``make model-mutants`` clears one rule switch at a time and requires an error.
Every mutant listed below was caught.

.. table:: Rule mutants

   ================  ================  ================================================
   Model             Switch cleared    Error found
   ================  ================  ================================================
   pwe_messages      DROP_PAST_END     credit for a half without packet beats
   pwe_messages      CLEAR_POISON      valid half holds its own beats
   pwe_messages      OPEN_WAIT         fill beat from two OPENs back
   pwe_messages      SELF_VALID        deadlock
   pwe_pipeline      OPEN_OVER_VALID   valid half holds its own beats
   pwe_pipeline      OPEN_OVER_WRITE   valid half holds its own beats
   pwe_pipeline      OPEN_OVER_PICK    first beat of an OPEN is not packet beat 0
   ================  ================  ================================================

6 Counterexamples
=================

Each counterexample below is given as the testbench case that reproduces it
on one core, with the rule that prevents it. Cycle numbers count from the
edge that accepts the first command. Lengths are given for the design, with
32 beats per half.

6.1 ADVANCE past the packet end
-------------------------------

LENGTH 2048, OPEN, then ADVANCE as soon as it is taken. Half 1 holds no beat
and is valid by itself, so the ADVANCE executes. Had it credited the
prefetcher, the scheduler would hold a credit for half 1 and then half 2 of a
one-half packet. Rule: the ADVANCE is dropped with the error event and no
credit. Covered by the ``advance_end`` run.

6.2 Stale poison in a self-validated half
-----------------------------------------

LENGTH 4096, OPEN, with beat 0 of half 0 returned with an uncorrectable error.
Wait until both halves are valid, then ADVANCE. Physical half 0 is made valid
by the slice for half 2, which holds no beat. A LOAD at offset 2048 after the
ADVANCE would return ``ld_error`` from the old poison bit. Rule: the 32 poison
bits of a half clear when ADVANCE or OPEN invalidates it. The ``ecc`` run must
also cover this ADVANCE within one packet.

6.3 OPEN without the first-beat wait
------------------------------------

LENGTH 2048 and three OPENs back to back, with responses held back. Beats of
the first OPEN then reach a slice whose epoch has moved on by two. Rule: an
OPEN waits until the first beat of the previous OPEN has been written.
Covered by the ``reopen`` run.

6.4 Half without packet beats never valid
-----------------------------------------

LENGTH 2048, OPEN, ADVANCE. Without self-validation the ADVANCE waits for
half 1 for ever and the command port hangs. Rule: the slice makes a half with
no packet beat valid itself. Covered by the ``short`` and ``advance_end``
runs.

6.5 ADVANCE then OPEN in the next cycle
---------------------------------------

LENGTH 4096, OPEN packet A, wait until both halves are valid, ADVANCE at
cycle n and OPEN packet B at cycle n+1, then LOAD at offset 0. The ADVANCE
executes at edge n+1, where the RTL self-validates physical half 0, and the
OPEN executes at edge n+2. The pipeline model self-validates at n+2, where
the OPEN executes, and if the self-validation wins there, half 0 of window B
is valid with A's data and the LOAD returns it. Rule: decision 1.
The LOAD must wait for B's first half and return B's bytes. This is a new case
for the ``reopen`` run.

6.6 OPEN on the edge of a fill write
------------------------------------

LENGTH 4096, OPEN packet A, and OPEN packet B in the cycle in which A's last
beat of half 1 sits in the slice fill input register, so that it is written
at the edge where B's OPEN executes. If the write wins, half 1 of window B is
valid with A's data, and its poison bits and first-beat flag are wrong.
Rule: decision 1. The testbench must sweep B's OPEN over every cycle from A's
first beat to two cycles after A's last write, on a slice-0 and a slice-2
core, and check every load of B. This is a new case for the ``reopen`` run.

6.7 Scheduler pick in the cycle of an OPEN
------------------------------------------

Two cores of different slices. Core A: LENGTH 6144, OPEN, wait until both
halves are valid. Core B: LENGTH 6144, OPEN, so that the scheduler is busy
with B's halves. Core A then ADVANCEs at cycle n and OPENs packet C at cycle
n+1. A's credit for half 2 reaches the prefetcher at n+2 and its OPEN message
is applied at n+4. When the scheduler finishes B's half and picks A in the
cycle in which the OPEN is applied, a pick that wins keeps half 0 of C from
ever being fetched, and C's first beat is beat 32. Rule: decision 2. The
testbench must vary B's half so that the pick meets the OPEN, and check that
C's first beat written is beat 0 and that every load of C returns. This is a
new case for the ``reopen`` run.

7 Limits of the models
======================

The models leave out the following. Each is covered elsewhere or judged to
add no ordering hazard.

- Resets of either domain, the 256-cycle quiet period and the ring. The
  ``core_reset`` and ``ring_reset`` runs cover them.
- ECC and the two correction stages, SRAM widths, byte offsets and the
  aligner. A load touches whole halves, and a LOAD in half h+1 is left out of
  the message model because it waits exactly as ADVANCE does.
- The request register and ``pb_req_ready``. A stalled request only delays its
  response, which the any-order responses already cover. The limit on
  outstanding reads and ENABLE are left out for the same reason.
- The round-robin sharing of one lane's message field by four cores. The
  message model lets the scheduler pick any core with a credit, which
  includes round-robin order.
- Half lengths of more than one beat, so the ``last`` flag of a partial half
  is not exercised, and the order of beats within a half is checked only by
  the first-beat assertion.
- In the pipeline model, core 1 opens a single packet and core 0 only packets
  of two and three halves, and liveness is not checked.
