Protocol models
===============

We check the slot protocol of the scatter buffer with two Murphi models, run by rumur. The
message model follows a line slot through its life as messages between the L2 tag stage,
the two memory controllers and the block. The pipeline model follows the slot state,
wakeup pick, join queue, waiter table and fill sequencer cycle by cycle, as they read a
slot's state in one cycle and write it in a later one. Both run at the smallest size at
which requests collide: two slots and two sectors a line. The message model has two tokens
a slot (token 0 from the allocate and one join). The pipeline model has three, because the
second join is the first read-modify-write of a waiter word. A second run of the pipeline
model has five tokens a slot, the smallest size at which the wakeup pipeline fills.

``make model`` builds and runs both. ``make model-faults`` runs each model once with one
of its rules switched off and expects a counterexample. Neither target runs in CI.

Message model
-------------

The model (``model/murphi/srb_messages.m``) has these parts:

- The tag stage allocates a free slot, issues one read per sector, joins, releases, and
  reacts to ``fill_last`` and to the free report. It allocates a slot again only after the
  report, and sends no join or release after it has seen ``fill_last``.
- Requests travel to the block in order, through a two-entry queue that stands for the
  allocate port and its register.
- Cycles are not counted here. The two-cycle join window and the free counter after
  ``fill_last`` become one rule: the block frees a filled slot only after the tag stage has
  seen ``fill_last`` and every join or release that it sent before has been applied. The
  pipeline model checks that the cycle counts give this.
- Each read travels to a controller, which accepts it, holds it and returns it on channel
  k for sector k. A returned sector enters that channel's two-entry ingress buffer, in
  order with the fence acknowledge.
- The block keeps each slot free, live or draining, with its landed bitmap, the stored
  data, the token count, the count taken by wakeups, the fill state and the fence it waits
  for. It picks one wakeup at a time and hands it to the port, sends complete lines one at
  a time, frees and reports slots, and runs the fences.
- A ``ret_clk`` reset empties both ingress buffers and raises a running fence request
  again. A core reset frees every slot, empties the requests and the ingress buffers, and
  starts the fence after the reset, during which every sector is discarded.

Data is modelled as the line's identity, a bit that changes at every allocate of the slot.
A message that the receiving state does not expect stops the run with an error: an allocate
to a busy slot, a join or release that reaches a slot that is not live, a sector for a free
slot, a duplicate sector and a fence acknowledge without a request.

The checks are:

- every token is woken exactly once, after its join has been applied, and a data wakeup
  carries the line that the token joined,
- a slot is freed only when every token sent to it has been woken and no join or release
  for it is on its way,
- a fill carries each sector once, with the line's data, before the slot is freed,
- a sector of an old line never lands in a live slot,
- from every state each slot can return to free, in the block and in the tag stage, and
  every fence can complete (rumur liveness, which holds when some path reaches the
  condition).

A core reset frees every slot, so it would satisfy both liveness properties by itself. We
run the model a second time without core resets, and that run is the one that checks
deadlock.

Pipeline model
--------------

The model (``model/murphi/srb_pipeline.m``) has one rule for a ``core_clk`` cycle. Its
inputs are the tag stage's next request, one landing sector, ``wake_ready`` and the
completion of a fence for a draining slot. The pipeline is as follows, for a wakeup picked
in cycle P and a request transferred in cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - request transferred while ``alloc_ready`` is high
   * - t+1
     - allocate register applied to slot state at the end of the cycle. A join takes the
       waiter count as its position, increments it and enters the join queue.
   * - P
     - round-robin pick over slots that are live with the critical sector landed, or
       draining, whose waiter count exceeds the woken count. The slot picked in P-1 is
       masked. The range runs from the woken count to the waiter count minus one.
   * - P+1
     - header word, waiter word and the critical sector's bank word are read. The woken
       count is written with the end of the range.
   * - P+2
     - each position of the range that still has an entry in the join queue takes its
       token from the queue. The wakeup enters the output queue.
   * - P+3
     - ``wake_valid`` at the earliest

The join queue holds three entries, and ``alloc_ready`` falls when fewer than two are free.
Token 1 of a word is a plain write. Token 2 is a read, a merge in the next cycle that takes
token 1 from the queue if it is still there, and a write after that. The waiter macro has
one port, used in this order: the wakeup's read, the head entry's write, the oldest entry's
read. A pick is made only while fewer than eight wakeups are picked and not yet
transferred, which the pick register, the read stage and an output queue of eight hold
between them. A wakeup carries the tokens of its range only, and its other positions are
left undefined. The fill sequencer takes one complete line at a time and sends a beat a
cycle. The free counter counts cycles with ``alloc_ready`` high after the cycle of
``fill_last``.

The tag stage presents a request and holds it until it is transferred. It presents joins up
to the second cycle after ``fill_last``, a release only before it has seen ``fill_last``,
and an allocate from the cycle after the free report. The tables are cleared (undefined) when
a slot is freed, so a read of an old line's table entry stops the run.

Each wakeup in flight holds at least one token that has not been woken, and a slot is not
freed while a wakeup for it is in flight. Two slots of three tokens therefore never have
more than six wakeups in flight, and the limit of eight is not reached in the ``pipeline``
run. The ``pipeline_wake_limit`` run gives each slot five tokens, four of them in the
waiter word as in waiter macro A. Ten tokens reach eight wakeups in flight with a ninth
candidate held back. This run is bounded so that it finishes within five minutes, as
given under What the models leave out.

The checks are those of the message model at cycle level, except the check on old
sectors, because sectors are an input here. These are added:

- a token read from the tables must have been written, and neither the join queue nor
  the output queue may overflow,
- from every reachable state the block drains within 40 cycles once the tag stage stops,
  ``wake_ready`` stays high, the missing sectors land and the fence completes. This is
  one rule that runs those cycles, or fewer once every slot is free, and then asserts
  that every slot is free. The state it ends in is reachable through the cycle rule, so
  it adds no behaviour, and it proves that a free state can be reached from every state.

Cover points show that the cases listed below are reached, and a cover point that is not
hit fails its run. Each run leaves out the group that it cannot reach. In the last
``make model`` every cover point of both runs was hit.

- In both runs: a join applied in the cycle of a pick, in the cycle after it, and in the
  cycle before a re-wake pick, a join presented in the cycle of ``fill_last``, a re-wake,
  and a wake merge that takes a token from the join queue.
- In ``pipeline``: a release applied in the cycle of a pick and in the cycle after it, a
  join after ``fill_last`` held by ``alloc_ready`` low past the two-cycle window, an error
  wakeup, and a join merge that takes a token from an older entry.
- In ``pipeline_wake_limit``: eight wakeups in flight, eight in the output queue, and a
  pick held back at the limit while a slot is a candidate.

Results
-------

All runs used 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 3,689,715
     - 62 s
     - no error
   * - ``messages_liveness`` (no core reset)
     - 3,687,165
     - 111 s
     - no error
   * - ``pipeline``
     - 2,449,384
     - 117 s
     - no error, 11 of 11 cover points hit
   * - ``pipeline_wake_limit`` (five tokens, bounded)
     - 4,566,782
     - 211 s
     - no error, 9 of 9 cover points hit

Each fault run below switches off one rule and ends with the counterexample named. The
twelve runs took 9.7 minutes together. The threads stop at whichever counterexample one of
them finds first, so the time, and for the free counter the counterexample, change from
run to run. The liveness failure is reported only after the whole state space has been
searched, so that run is the longest, at about 250 s.

The fault run of the join merge uses five tokens, where three joins to one word meet in
the join queue. At three tokens a word has one read-modify-write position, and with the
limit of eight the same fault gives no counterexample there (2,516,013 states, no error).

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Model
     - Counterexample
   * - release only after every read is accepted
     - messages
     - sector for a free slot
   * - read path emptied by a core reset
     - messages
     - sector for a free slot
   * - a read returned once, on one channel
     - messages
     - a sector of an old line landed in a new line
   * - free waits for requests sent before ``fill_last`` was seen
     - messages
     - slot freed with a token that was not woken
   * - fence request raised again after a ``ret_clk`` reset
     - messages
     - fence never completes (liveness)
   * - slot picked in P masked in P+1
     - pipeline
     - token woken twice
   * - woken count taken from the pick
     - pipeline
     - slot freed with a token that was not woken
   * - wake merge forwards from the join queue
     - pipeline
     - token read before it was written
   * - join merge forwards from older entries
     - pipeline, five tokens
     - token read before it was written
   * - free counter skips cycles with ``alloc_ready`` low
     - pipeline
     - slot freed with a token that was not woken, or release of a slot that is not live
   * - error wakeup without a landed sector
     - pipeline
     - block does not drain
   * - no pick while eight wakeups are in flight
     - pipeline, five tokens, bounded
     - output queue overflow

Findings on the specification
-----------------------------

The message model showed two cases in which the rules of the Interface specification then
let a sector of an old line land in a new line. The specification now has a rule for each.

- The fence covers the reads that a controller accepted before it saw
  ``chN_fence_req`` (Interface specification, Fences). A read that the tag stage issued
  before the release, but that the controller accepts after it has seen the request, is
  returned after the fence and reaches the slot after its free report. The same happens to
  a read issued before a core reset. The tag stage now presents a release only when the
  controllers have accepted every read of the slot's line, and its read requests that no
  controller has accepted are dropped when ``core_rst_n`` is asserted.
- A sector returned twice is dropped as a duplicate only while its slot is live (Interface
  specification, Channel return ports). If the first copy completes the line, the second
  can arrive after the slot has been reallocated and is written into the new line. A
  controller must now return each read exactly once, and the duplicate outcome is kept
  for error detection only.

Decisions
---------

The specification leaves these open, and the models use them.

- The slot picked in cycle P is masked from the pick in P+1, and the woken count written
  in P+1 is the waiter count sampled in P. Without either, a join applied in the cycle of
  the pick is lost or a token is woken twice.
- A join becomes part of the waiter count at the same edge at which it enters the join
  queue, so a counted token is always either in the queue or written.
- The wake merge and each join merge take tokens from the join queue for every position
  whose entry is still there.
- A draining slot is picked for its error wakeups without a landed sector.
- The free report is decided from registered state, and a slot is not freed while the
  allocate register or the join queue holds a request for it, or while a wakeup for it is
  anywhere between the pick and the port. "Woken" means transferred.
- When a release and a landing of the same slot fall in one cycle, the release wins and
  the sector is discarded.
- The tag stage presents no release after it has seen the slot's ``fill_last``, in the
  same way as for joins. A release sent just before is rejected as a release of a
  complete line.
- A sector transferred at the ``ret_clk`` edge of the fence acknowledge counts as an
  earlier sector.
- A ``ret_clk`` reset during a fence raises the request again, and the controller
  acknowledges only a request that it has seen after the reset.
- The tag stage is reset with ``core_rst_n`` and drops the request that it presents.

With this timing, runs of the pipeline model with the free counter set to three and to two
cycles with ``alloc_ready`` high also passed (2,278,117 and 2,067,070 states). The
specified four leave two cycles of margin. These two runs are not part of ``make model``.

What the models leave out
-------------------------

- In both models every line requests both sectors, with critical sector 0. Masks with one
  sector, and beats without a requested sector, are not modelled. The slot limit,
  ``alloc_limit_reached``, protocol errors that the tag stage never causes, the AHB
  registers and the counters are left out.
- The message model has two tokens a slot. Its controllers never cancel a read, which for
  the block is the same as a sector lost in a ``ret_clk`` reset. The fence handshake is
  reduced to request, seen, acknowledged and done, without the wait for the acknowledge
  to fall.
- In the pipeline model at most one sector lands a cycle. Resets and the fence handshake
  are left out, and a fence completes on an input. The header and bank macros have no
  port conflicts. The bypass register for the critical sector is not modelled, because
  it carries the same data as the bank word. The second waiter macro is left out,
  because tokens 1 and 2 share one word here as tokens 1 and 3 do in macro A.
- A wakeup whose critical sector is read again from its bank is not delayed in the
  pipeline model, and the output stage is one queue in the order of the picks.
  ``wake_ready`` low holds the oldest wakeup in the same way as a re-read that has not
  returned, so any delay at the port is covered.
- The ``pipeline_wake_limit`` run is bounded. The tag stage presents a request only while
  the allocate register and the join queue are empty, it sends no release, and it
  allocates each slot once. Join merges that take a token from an older entry, releases,
  error wakeups and reallocation are therefore checked at three tokens only. Without
  these bounds the run at five tokens timed out at 300 s after 8.07 million states, with
  its queues still growing.
- Line identity in the pipeline model is a single value. Every table entry of a freed slot
  is undefined, so a read of an old line shows up as a read of an undefined value rather
  than as a wrong value. A version that changed the identity at each allocate did not
  finish within five minutes.
- Liveness is checked as reachability from every state. Starvation under an unfair order
  of events is not checked.
