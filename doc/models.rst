Ordering protocol models
========================

The ordering protocol was model-checked before the slice RTL, with two Murphi models in ``model/``.
``messages.m`` models the messages between the top and two slices, and ``pipeline.m`` models one slice's
pipeline cycle by cycle. Both are built with rumur and checked by ``make model``, which runs outside CI.
The rules they check are the ones in Kastelruth-TOE interface, Ordering rules.

Message model
-------------

The message model is the smallest engine in which requests collide. It has two lanes, two slices and two
streams. Stream 0 is on lane 0 and slice 0, and the start state places stream 1 on either lane and either
slice, so we cover two streams sharing a lane, a slice, both or neither. Stream 0 lets completions pass
posted descriptors and stream 1 is strict. The environment offers up to four items in any order: posted
or completion descriptors, a posted fence and one configuration packet (a rule read) on lane 1.

==========================  ==========================================================================
part                        as modelled
==========================  ==========================================================================
ingress                     two entries per lane, acceptance order gives the age
steering                    credit at steering when more are free than are owed, otherwise owed
fence steering              alone, once the other lane holds nothing accepted before it, with a marker
                            to every slice and ``st_drained`` from the top's count of each slice
slice                       entries and markers in arrival order, issues any entry that its rules and
                            fences allow, drain epoch, epoch link to the other slice with a delay
late credits                the top grants to a slice that wants, any number in flight, the slice
                            gives the credit to its oldest entry of that lane and class that is ready
                            but for the credit, or hands it back
merge                       a two-deep staging FIFO per slice and lane, the response path on lane 1,
                            heads sent in any order
fence in the merge          counts what every staging FIFO and the response path held when it entered
                            its own FIFO, and leaves when all of that has gone
decoder                     one packet at a time, lane 1 waits until the answer has its lane 1
                            completion credit and a place in the response path
fabric                      one credit per lane and class, already advertised at the start,
                            returned at any later time after the descriptor leaves
==========================  ==========================================================================

Because every channel is an ordered queue and every step is taken in any interleaving, the message
timing of the RTL is one of the orders the model explores. The slice issue and the staging FIFO write
are one step. In the RTL the issued entry reaches its staging FIFO several cycles before a fence of
another slice can be released by that slice's epoch, so no order is lost.

Pipeline model
--------------

The pipeline model is one slice, clocked edge by edge. Every decision at an edge is taken from the state
before it, as the RTL registers do. It has two class queues (posted and completion) with a window of two
entries each, an SRAM part two deep per queue with its read register and its vector of rule rows, the
rule read stage, the dependency and age bits over the four window slots, markers with their stamps,
up to two pending fences, the drain epoch, select of the oldest ready entry into the issue register,
``crd_want``, ``crd_grant`` and ``crd_back``. The top and the other slices are the environment. At each
edge it may send one descriptor, fence or marker, raise or drop ``is_room``, grant a late credit to a
wanting class, and let the other slices' epoch reach the next marker. Up to four descriptors and two
markers are sent. The streams and rules are those of the message model.

The stalls and bypasses are the ones of the Kastelruth-TOE architecture, Slice: one window insertion
per cycle through the rule table port, a refill ahead of the port entry, direct insertion when the
queue's SRAM part and read register are empty, and a dependent entry issuing in the cycle after its
blocker.

What is checked
---------------

==============  ==================================================================================
property        how
==============  ==================================================================================
ownership       an invariant that the credits of every lane and class, counted in the fabric, the
                top's free count, grants in flight and every entry that holds one, equal the pool
data            every descriptor that leaves is compared with what was accepted (stream, class,
                fence), and leaves exactly once
order           at the egress pins (issue register in the pipeline model), nothing passes an older
                fence of its stream, a fence passes nothing, and within a stream a younger
                descriptor passes only where its rule row allows. Answers stay in packet order.
deadlock        message model: a state with an accepted descriptor still inside and no step left.
                Pipeline model: a state from which every input leads back to the same state.
unexpected      an assertion fires when a message arrives that its state cannot take: a write to a
                full FIFO, window or pending fence list, an issue without ``is_room``, egress
                without a credit, a late credit taken while none is owed, an epoch going back
==============  ==================================================================================

Deadlock is checked as a state without progress, not as progress under a fair schedule, so a livelock
that keeps changing state would not be reported.

Results
-------

The figures are from ``make model`` in ``repairs 3``. All runs use rumur 2025.02.02 with four threads, a
verifier compiled with ``-O2 -mcx16``, and the five-minute limit in ``model/Makefile``.

=====================  ============================================  ===========  ========  ========
run                    size                                          states       time      result
=====================  ============================================  ===========  ========  ========
messages               four items, one fence                         5,686,923    86 s      pass
messages, two fences   three items, two fences                       730,102      11 s      pass
pipeline               four descriptors, two markers                 3,746,274    121 s     pass
=====================  ============================================  ===========  ========  ========

No counterexample was found against the intended design. Four broken variants are kept as patches
in ``model/``, and ``make model`` fails unless each of them fails with the error below.

=================================  ===========================================  ===========================
variant                            change                                       error found
=================================  ===========================================  ===========================
messages-late-answer-credit        the answer enters the response path          deadlock
                                   without a credit and takes one at its head
messages-fence-ignores-other-lane  a fence is steered while the other lane      the fence leaves before an
                                   still holds an older descriptor              older descriptor
pipeline-early-row-clear           a queue's row vector is cleared when the     completion passes an older
                                   SRAM array empties, with the last spilled    posted of a strict stream
                                   entry still in the read register
pipeline-hidden-refill             the refill in the rule read stage is left    completion passes an older
                                   out of the spill check                       posted of a strict stream
=================================  ===========================================  ===========================

Decisions
---------

The models needed these choices, and the specification must state them:

- An answer holds the decoder, and so lane 1, until it has taken its lane 1 completion credit and
  entered the response path. Otherwise a fence counts an uncredited answer, and a completion of the
  fence's own stream holds the only credit behind the fence. The late-answer variant deadlocks this way.
- A late credit goes to the oldest entry of its lane and class that is ready in every other respect,
  else it is handed back on ``crd_back``. The models count a descriptor as still owed a credit until a
  grant is known to have been taken, and steering takes a credit only when more are free than are owed,
  so a grant in flight never lets a younger descriptor take a credit that an older waiting one needs.
  With one credit per lane and class that is the same condition as "one is free and none is owed", and
  ``make model`` on the new wording (``repairs 3``) found the same state counts as before. The RTL takes a grant off its waiting count at once and puts a handed-back one
  back onto both counts (Kastelruth-TOE specification, Credits), which lets steering count the grants in
  flight as covering the waiting descriptors; with one credit that allows the same steps.
- ``st_drained`` is taken from counts that include the steering FIFO, so a descriptor that is steered
  but not yet in its slice keeps that slice out of ``st_drained``.
- A queue keeps its rule rows set until both its SRAM part and its read register are empty.
- The refill in the rule read stage is neither in the window nor in the SRAM part. The spill check treats
  it as its queue's oldest spilled entry, compared by its own stream, until it is written into the window.
- A window slot freed by select is counted as free from the next edge on, so the refill decision does
  not wait on the select result in the same cycle.
- A pending fence is listed when the fence enters the port register.

What the models leave out
-------------------------

The message model with two fences ran past five minutes (more than 12 million states unfinished) with four
items, so the four-item run has one fence and the two-fence run has three items. Both models also
leave out:

- the other two slices and classes (nonposted and coherence), ro and ido overrides and requesters,
- rule writes, swaps and context or egress reads, reset, ``st_hold`` and the stamp span, counter wrap,
- the steering FIFO as a delay (the message model delivers at steering), the E1 to E4 stages, which
  send in one step, and round robin, which is replaced by any order,
- fences of the completion class, and credit pools larger than one per lane and class.

The pipeline model has two queues rather than four, since two already give 3.7 million states. Its SRAM
part holds two entries, the other slices are only their epoch and their ``st_drained`` bit, and a credit
is advertised again as soon as its descriptor leaves the issue register.

Testbench cases
---------------

Each variant's counterexample is a directed test for the RTL, with one credit per lane and class.

1. Lane 1 stream, rule read behind a fence. Send on lane 1 a fence, a posted descriptor and a completion
   of one stream, then a rule read packet. The fence takes the posted credit, the posted descriptor waits
   for a late credit and the completion takes the only completion credit. The answer must leave after the
   completion has returned its credit, and every descriptor must leave.
2. Row vector with the last spilled entry in the read register. On one slice send a fence of stream A
   (posted) that waits for the other slices, a posted of stream A without a credit, a posted of strict
   stream B, which spills, and a completion of stream B with a credit. With ``is_room`` high, the
   completion must not issue before the stream B posted.
3. Refill in the rule read stage. Send a fence of strict stream B, a posted of stream A, a posted of
   stream B, which spills, and a completion of stream B. Let the other slices reach the marker. The fence
   issues, the stream B posted refills through the rule read stage, and the completion must not issue in
   that cycle or before the posted.
4. Fence behind the other lane. On an idle engine, accept in one cycle a posted descriptor of a lane 0
   stream on ``ig0_`` and a fence of a lane 1 stream of another slice on ``ig1_``. The lane 0 descriptor
   counts as older, so the fence must leave after it.
