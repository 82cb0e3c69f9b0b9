.. ============================================================================
.. models.rst : protocol and pipeline models of the doorbell unit
.. ============================================================================

==========================================
Multihull-DBU Protocol and Pipeline Models
==========================================

1 Design
========

Two explicit-state models in the Murphi language check the arm and wake
protocol and the slice pipeline before the bank RTL is trusted. The message
model (``model/dbu_msg.m``) holds the requests and answers that pass between
the engine contexts, the arm ordering unit, one bank and the ready bitmap.
The pipeline model (``model/dbu_pipe.m``) holds one slice cycle by cycle,
with both banks, their tables, the shared spill buffer and the RD, MT and WB
stages. Both compare what the unit stores and answers with an abstract
monitor set, which is updated at the point where each operation takes effect
at its bank.

``make model`` builds both with rumur, compiles the generated C with
``-O2 -mcx16`` and runs them with 4 threads. A run fails on any error, and
also when it takes more than five minutes. ``make model-mutants`` builds each
variant listed in section 5 and fails unless every one of them gives a
counterexample.

2 Message model
===============

2.1 Contents
------------

The model has two contexts, two lines in one set of one way, and a spill
buffer of one entry, so the second monitor of the set spills and the third
is refused. Up to three arms and disarms and up to three lookups are in
flight at once. The parts of the model are listed below.

=================== ========================================================
Part                Behaviour
=================== ========================================================
Engine context      Idle, arming, sleeping, disarming, or waiting for a wake
                    after NOT_ARMED. It holds one monitor at a time.
Arm ordering        Queue from acceptance to response. The bank answers the
                    oldest unanswered request, and the head's answer is
                    presented to its context.
Lookup              Accepted with any line and class (device write,
                    invalidating snoop, reading snoop). The bank takes the
                    lookups in any order.
Bank                Table of one way and spill buffer of one entry. Arm,
                    disarm and lookup follow the rules of the interface
                    specification, section 3.2, with all four trigger kinds.
Ready bitmap        One bit per context, withheld while an arm or disarm of
                    that context is in flight.
=================== ========================================================

A message that its receiver does not expect in its present state stops the
run with an error. These are a wake for a context that is idle, arming or
disarming, a response whose context has no request of that kind in flight,
and a status that does not belong to the request.

2.2 Properties
--------------

The properties checked in every state are listed below.

========================================== ====================================
Property                                   Check
========================================== ====================================
Ownership and data                         Table and spill hold exactly the
                                           abstract monitors, once each, with
                                           their kinds.
Refusal                                    An arm is refused exactly when it
                                           is new and the set and the spill
                                           buffer are full.
Order                                      Responses are presented in
                                           acceptance order, to the context
                                           that waits for them.
No lost wake                               A lookup accepted while a context
                                           sleeps on its line, with a kind
                                           that the lookup fires, wakes it,
                                           unless another lookup or a disarm
                                           reaches the monitor first.
One fire                                   A monitor fires at most once, and
                                           the context of a refused arm never
                                           wakes.
Progress                                   A sleeping context keeps a monitor
                                           or a ready bit, NOT_ARMED leaves a
                                           ready bit, and from every state all
                                           contexts can return to idle.
Deadlock                                   Every state has a next state.
========================================== ====================================

2.3 Left out
------------

A context arms one line at a time and does not re-arm while it sleeps. The
kind update of a held monitor is therefore not reached here and is covered
by the pipeline model. The bank sets the ready bit in the same step in
which it clears the monitor, which holds in the design because the wake
reaches the bitmap at edge 7 and a response at edge 8 at the earliest.
Lookups from one port are not kept in order, which allows more behaviour
than the design has. Error correction, the injection marking, the spill
enable setting, resets and the round-robin order of the handoff are not
modelled.

3 Pipeline model
================

3.1 Contents
------------

The model has two banks of two sets of one way, one tag, two contexts and a
spill buffer of two entries shared by both banks. Each bank has the head of
its input FIFO and the RD, MT and WB stages. A clock edge applies both
write-backs, bank 0 first, registers both MT results and then lets each RD
stage issue. The rules below are the only stalls and bypasses in the
model.

================ ============================================================
Rule             Behaviour
================ ============================================================
Stall            RD does not issue at an edge at which WB writes the bank's
                 SRAMs. The head of the FIFO is held.
Row bypass       When MT and WB have the same set and WB writes its row, MT
                 uses WB's new row in place of the SRAM data.
Spill search     RD compares the request with the spill buffer as it will be
                 after this edge, including both banks' write-back updates.
Spill bypass     MT replaces the registered search result and contents of
                 every entry that a write-back of either bank writes in this
                 cycle.
Spill allocation WB takes the lowest entry free in the present valid bits,
                 bank 0 before bank 1. An arm that finds none is REFUSED.
================ ============================================================

Every request that the bank accepts is offered in every cycle: lookups of
both classes (device write and reading snoop), arms and disarms, to either
set and context.

3.2 Properties
--------------

At each write-back the model applies the operation to the abstract monitor
set in bank order and checks the wakes and the status against it. After
each edge the table and spill contents must equal the abstract set, with
each monitor held once and with its kind. This covers a lost monitor, a
duplicate, a monitor that fires twice and a refused arm that fires. Each
arm and disarm carries a sequence number, and responses must leave in that
order. A request held at the FIFO head must issue within two cycles, and
every state must have a next state.

3.3 Left out
------------

The full model does not finish within five minutes, so it is bounded.
States with more than two operations in the FIFO heads and stages of both
banks together are not explored, and neither are states with more than
three monitors held. All arms use the trigger kind WRITE, so an arm of a
held monitor updates it in place without changing its kind. The two
lookup classes still give one that fires a WRITE monitor and one that does
not. A run with three operations in flight and one with both kinds were
stopped at the five-minute limit after about 4.5 and 5.2 million states.
A set of more than one way, several tags in a set, three operations in
flight and kind changes are therefore not checked. Error correction, the initialization sweep, the spill enable
setting, the FIFO credits and the wake vector timing are not modelled. The
model is of Match as one cycle. A split Match needs the model changed
first.

4 Decisions
===========

The following points had to be decided to write the models. They belong in
the interface specification.

* An operation takes effect at its write-back edge, and the bank order of
  write-backs is the order in which requests of one bank meet.
* A spill entry freed by a write-back is free from the next edge. An arm
  that reaches allocation in the same cycle, in either bank, does not see
  it and is REFUSED when no other entry is free. Section 4 of the interface
  specification names only the case of two arms spilling together.
* A kind update of a spilled monitor is written by entry in WB, and the
  spill bypass covers it like a clear or an allocation.
* The row bypass is needed only when WB writes its row. A WB that writes
  nothing holds the row that the SRAM still has.
* The wake of a monitor reaches the ready bitmap no later than the response
  of a request that found it cleared, so that NOT_ARMED is always followed
  by a wake. The withholding covers disarms as well as arms.
* A context that arms several lines must accept a wake from a line that it
  no longer waits on, because the other monitors stay armed.

5 Mutations
===========

Each model has constants that remove one rule when set to false. The
counterexample that each variant gave in the last run is listed below.

========= ========================= =======================================
Model     Constant                  Counterexample
========= ========================= =======================================
message   WAKE_WITHHELD             A lookup fires a context's new monitor
                                    before its arm response is presented,
                                    and the context receives a wake while
                                    it still waits for the response.
message   DISARM_SEARCHES_SPILL     A disarm of a spilled monitor answers
                                    NOT_ARMED and leaves it in the spill
                                    buffer.
pipeline  SPILL_NEXT_STATE_SEARCH   An arm of a line and context that the
                                    previous arm spills at the same edge
                                    does not find it and takes a second
                                    entry, so the monitor is held twice.
pipeline  SPILL_ALLOCATION_IN_WB    With the entry chosen in MT, an arm
                                    behind a disarm that frees the only
                                    entry is REFUSED, where allocation in
                                    WB gives ARMED_SPILL.
pipeline  ROW_BYPASS                A lookup one cycle behind an arm of the
                                    same line reads the row before the arm
                                    writes it and misses the monitor.
pipeline  SPILL_BYPASS              A lookup one cycle behind an arm that
                                    spills its line misses the new entry.
========= ========================= =======================================

The search against the present state also gives the double wake of a
spilled monitor for two lookups two cycles apart, and allocation in MT
also gives two arms in one entry, but the checker stops at the shortest
counterexample, which is the one listed.

6 Results
=========

The last run of ``make model`` on this machine, with 4 threads, gave the
figures below.

========= ========== ================ ======= =========
Model     Result     States           Rules   Time
========= ========== ================ ======= =========
message   no error   378,598          2.65 M  15 s
pipeline  no error   2,654,585        77.9 M  175 s
========= ========== ================ ======= =========

``make model-mutants`` gave a counterexample for each of the six variants
in section 5.
