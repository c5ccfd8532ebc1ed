Context tier model findings
===========================

The context-tier protocol is checked with two Murphi models, run by rumur.
``model/tiers_message.m`` has the lookup, the prefetcher, the allocation
stage, the fill engine and the in-order tier-2 queue as units that exchange
messages, and a message that a unit does not expect in its state is an error.
Each allocation queues one tier-2 entry, which holds the fill and, when the
victim is dirty, the victim's spill. The entry sends its fill first, leaves
the queue once both are sent, and never sends a read directly after a write,
as the RTL does.
``model/tiers_pipeline.m`` follows the lookup pipeline clock by clock with
the stages tag read, compare and allocate, state read, state data, frame
update and write-back, and a tier-2 latency of four clocks. State reads start
at least four clocks apart and read the data macro as it stood at the start of
the clock, as in the RTL.

Both models check the same properties:

* ownership: no two ways hold one context, and while no way holds a context
  its tier-2 copy (or its queued spill) is current
* data: each context's state is a count of the cells applied to it, and every
  operation must read the count of the cells applied before it
* order: the cells of one context are applied in arrival order
* deadlock: from every reachable state the run can still apply every cell
  (rumur liveness), and the message model also fails on a stuck state

You run both with ``make model``. Each verifier runs on three threads unless
you set ``MODEL_THREADS`` (0 takes every core). The run record is kept in the
runs folder under the title "Context tier model check".

Size
----

Every run has one set of two ways, one link, a lookahead of two and one
timeout retire. With two contexts in two ways no way is ever evicted, so no
spill, refetch or stall can happen. The main runs therefore put three
contexts of two cells each in the set, and a second run of each model keeps
two contexts of three cells each. The covers for stalls and spills are
written to hold trivially at the two-context size, and the two-context message
run leaves out the cover of a spill sent ahead of its own fill.

The contexts of the message model are a scalarset, so the verifier keeps one
state for every renaming of the contexts. This cuts the three-context run by a
factor of six and keeps it inside the five-minute limit.

=================  ==========  ===========
Model              States      Time (s)
=================  ==========  ===========
Pipeline, 3 x 2    1,257,478   28.8
Pipeline, 2 x 3    93,696      1.7
Message, 3 x 2     4,452,433   76.7
Message, 2 x 3     279,378     3.0
=================  ==========  ===========

The times are for three verifier threads.

Three contexts of three cells each took 231 s in the earlier pipeline model,
which forwarded the write-back, and were cut to two cells to stay clear of the
five-minute limit. The state data stage and the spacing count of the present
model add about half again to the states of the 3 x 2 run.

The models leave out the second link and the alternation between links,
sets of four ways, lookahead depths above two, the frame rules (the state is
only a counter), resets and tier-2 initialization. The message model has
two response slots where the RTL has four landing entries. The pipeline model
still queues a spill ahead of its fill and has no read-after-write rule, so
the tier-2 order of the RTL is checked in the message model only. Liveness in
rumur means that the finished state can still be reached. The pipeline model has no
choice left once the last cell has arrived, so there it also means that
every run finishes. In the message model it does not exclude an unfair
schedule that never finishes.

Findings
--------

No error was found in the planned protocol at these sizes. Each of these
rules was removed in turn, and each removal gave a counterexample:

=============================  ======================================  ===============================
Rule removed                   Failure                                 Test
=============================  ======================================  ===============================
State read spacing (R6)        second cell reads the state before the  context_r6_back_to_back
                               first cell's write-back
Tag read interlock (R7)        lookup and prefetch fill one context    context_r7_prefetch_tag_write
                               into two ways
One allocation stage (R7)      demand and prefetch allocate one        context_r7_prefetch_and_demand
                               context twice
Filling way is a hit           second allocation for a filling         context_filling_hit
                               context
Idle step after a write        fill read in the step after a spill     tier-2 macro model, every run
                               write
Entry held until its spill     refetch passes the spill of its         spill_refill_race, invariant
                               context and reads the stale copy        ``tier_fill_order``
=============================  ======================================  ===============================

The first four tests are directed cases in ``tests/cases``. The tier-2 macro
model stops any top-level run on a read in the clock after a write, and
``spill_refill_race`` is the top-level test that queues fills behind a spill
of their own context.

In a case file, a cell line gives the core clock at which the cell enters the
lookahead queue (clock 0 is the first clock of an operation slot), the link,
source, priority, sequence, first and last flags and bytes. An ``expect``
line gives a counter and its value at the end.

Note these results for the specification:

* With two ways, a prefetch reserve of two ways would forbid every prefetch.
  The models keep one way free. At this size a demand miss does not always
  find a victim, so the stall is reached (both ways hard-pinned), and it
  never deadlocks.
* In the pipeline model the tier-2 queue never holds more than a spill and
  a fill. An allocation takes a tag read and a tag write on two clocks, and
  the queue issues one request per clock, so a spill always reaches tier 2
  before a later fill of the same context is queued. The message model,
  which does not bound the queue's timing, reaches a fill queued behind a
  spill of its own context in an earlier entry. Because an entry leaves the
  queue only after its spill, the fill returns the spilled data.
* The fill and the spill of one entry can go in either order, because a
  victim is never the context that its own fill brings in. The earlier
  message model sent the spill first and passed the same checks. The order
  sets only the tier-2 time.
* A tag read can wait more than one clock, because fill completions also
  write the tag word.

Decisions
---------

The plan was silent on these points, and the models use the following
choices. The RTL should follow them or the models should be changed first.

Tag port
  The lookup and the prefetcher share the one read port of the tag macro,
  and the lookup has priority. A tag read waits in every clock that writes
  the tags of its set: an allocation, the age and dirty update of a hit, and
  a fill completion. This is needed because a read of a word that is being
  written is undefined.

Operation entry
  An operation enters the tag read only in the first clock of a slot. A cell
  that enters an empty lookahead queue in that clock goes to the tag read in
  the same clock. This bypass is what makes the R7 race possible.

Dirty bit
  A demand compare sets the dirty bit, so the write-back writes only the
  data macro. A prefetch fill leaves the way clean, and a clean victim is
  dropped without a spill.

Pins
  A cell's soft pin moves with it from the lookahead queue into the tag read
  and becomes a hard pin at its compare. The hard pin is released at the end
  of its write-back.

Stall
  An operation whose compare finds every way hard-pinned stays in the
  compare stage, reads the tags again with the first claim on the port, and
  compares again. It is not returned to the lookahead queue.

Pending fill
  The pipeline is in order. An operation that waits for fill data in the
  state read stage holds every later operation, including those of other
  contexts. The message model allows the next operation's allocation to go
  ahead while an earlier one waits, with at most two operations in flight,
  and applies them in order.

State read
  The plan left open how an operation gets the state that an earlier
  operation on its context has not yet written back. The first pipeline
  model took it from a bypass in the clock after the frame update. The RTL
  has no bypass. It starts state reads at least four clocks apart, so the
  write-back (three clocks after the read) is in the data macro before the
  next read. The model now does the same. A state read also waits in any
  clock that writes its set, except that fill data for its own way is taken
  as it lands, and a tag read waits in a clock with a state read, because
  both use the read port of the data macro. Without the spacing the second
  of two back-to-back cells reads the data macro while the first is in the
  state data stage, and gets the state from before the first cell.

Prefetch pick
  The prefetcher takes the pending retire if it has not yet picked it, and
  otherwise the oldest lookahead cell that it has not yet picked, and marks
  it at once. A picked context that waits for the tag port is kept even when
  its retire or cell enters the lookup in the meantime.

Tier-2 order
  The head entry sends its fill first. Its spill goes in a step in which the
  fill cannot, because the last request was a write or no response slot is
  free. The message model has no clock, so it keeps the read-after-write rule
  of the tier-2 port (Interface document, section Memory macros) as an order:
  a read may not be the next tier-2 request after a write unless an idle
  step separates them. The idle step is allowed only while the head has no
  spill to send, because the RTL sends that spill in the clock instead. The
  model asserts the rule at every read, as the tier-2 macro model does.

Retire of a context in tier 2
  A pending retire soft-pins the way of its context and is prefetched like a
  lookahead cell, so it normally enters with its context filled or filling.
  It is otherwise handled as a demand operation, writes the context back
  dirty, and enters ahead of any cell waiting for the same slot. The models
  hold one pending retire, where the RTL queues four.
