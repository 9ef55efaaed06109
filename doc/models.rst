Protocol models
===============

The burst port between the slices and the top, its grants and credits, and the return order are checked by two
Murphi models in ``formal/``. ``messages.m`` follows the messages between the slices, the arbiter, the macro and
the return order one step at a time, in any interleaving. ``return_order.m`` follows the return path clock by
clock, with every table it reads and writes. Both are checked exhaustively by Rumur. ``make model`` builds and
runs them (``formal/model.mk``), outside CI, and fails when Rumur is missing, when a checker does not build or
when any run reports an error.

Message model
-------------

Each slice queues bursts (writes, reads and empty reads) in its output queue and reports each one with its type
as it enters. The arbiter keeps a FIFO of reported types for each slice and grants a slice only when its oldest
reported burst is eligible. A write is eligible whenever the skid can take it. A read is eligible when the return
buffer has a free entry, the slice holds fewer entries than its share, and either more than ``BACKLOG`` entries
are free or the slice holds fewer than ``FLOOR``. ``BACKLOG`` and ``FLOOR`` are the reserve and the floor of the
design at the model's size. With ``FLOOR`` 0 the model has the first rule instead, in which only a slice with
returned bursts waiting in the buffer needs more than ``BACKLOG`` free. A read grant takes an entry from the free list and
appends it to the slice's entry queue and to the fill order. A grant reaches the slice in grant order and launches
the slice's oldest burst into the skid, and a read's tracker entry is written at its launch. The macro takes the
skid head while ``cmd_ready`` is high, executes commands in order on a small memory and returns read data in
command order. Each returned burst fills the oldest entry of the fill order. It goes straight to its slice when its
entry is the oldest of that slice and the slice holds a return credit, and otherwise waits in the buffer until its
slice's queue drains it on a credit. The slice pops its tracker, puts the beat into its return FIFO, and returns a
credit when the network takes the beat. A return link may take a beat at any step, or stop for good.

====================  ======================  ==========================================================
Message               From, to                Received when the receiver does not expect it
====================  ======================  ==========================================================
``bst_want``, type    slice, arbiter          type FIFO full
``bst_grant``         arbiter, slice          no queued burst, or oldest burst of the other type
``bst_*`` launch      slice, skid             (the skid count is an invariant)
command               skid, macro             a slice's bursts out of their order
``rd_valid``          macro, return order     no reserved entry, or the oldest reserved entry is
                                              another slice's
``ret_valid`` beat    return order, slice     no credit, no outstanding read, another slice's beat,
                                              out of order, wrong data, return FIFO full
``ret_credit``        slice, top              credit count already full
====================  ======================  ==========================================================

A write's data is its index in its slice's burst order, and the memory keeps the writing slice with it, so a
read's data names the write that it saw. A slice expects each read to return its own latest earlier write to
that address, or a write of another slice, and never one of its own later writes. The order between slices is
free, so any other slice's write is accepted.

The model has no cycle except the final state, in which every slice has finished or its link has stopped, and a
rule that only fires there. A state without a successor is therefore reported as a deadlock, which also catches
any state from which a slice with a live link can no longer finish, whatever the stopped links hold.

=============================================  ================================================================
Check                                          Kind
=============================================  ================================================================
beats of a slice in its read order             error at the slice
read after write of the same slice             error at the slice (both rows of the collision table)
bursts of a slice reach the macro in order     error at the macro
deadlock, with any links stopped               no state without a successor (``--deadlock-detection stuck``)
share bound                                    invariant ``held[s] <= SHARE``
every entry free or held by one slice once     invariant
held count equals the slice's entry queue      invariant
skid never over-committed                      invariant on bursts granted and not yet taken by the macro
a waiting write is never held back             invariant: a slice whose oldest burst is a write is eligible
                                               whenever the skid has room
=============================================  ================================================================

Return order model
------------------

One firing of the rule is one ``clk`` cycle. Its inputs are a read grant for one slice or none, ``rd_valid``,
``rsp_ready`` of each slice, and which slice's queue head is read from the buffer when more than one could be.
Writes only take grant cycles and are left out. The pipeline and its tables are:

==============================  ================================================================================
Step                            Timing and rule
==============================  ================================================================================
grant in cycle c                entry taken from the free list, added to the slice's queue, the fill order and
                                the held count
launch                          tracker entry written at the end of c + 2
``rd_valid`` in cycle t         any cycle after the oldest outstanding read has launched, so macro latency and
                                ``cmd_ready`` stalls of any length are covered
capture register, t + 1         fills the oldest entry of the fill order
bypass, decided in t + 1        the entry is its slice's oldest, the slice holds a credit, no buffer read was
                                started in cycle t, and the slice's spacing allows; on the bus in t + 2
buffer write, t + 1             otherwise; the entry's filled bit is set at the end of t + 1
buffer read, decided in d       one slice whose oldest entry is filled, with a credit and spacing; on the bus in
                                d + 2; one read per cycle, any eligible slice
release                         credit spent, entry back on the free list and held count lowered at the end of
                                the cycle that decides the bypass or the buffer read
return bus, spine, slice input  one register each; the tracker is popped and the beat enters the return FIFO
                                in the cycle it sits in the slice's input register
``ret_credit``                  two cycles from the return FIFO's pop to the top's credit count
spacing                         1 at ``WORDS_PER_PASS`` 16, 2 at 8, chosen at reset
==============================  ================================================================================

Each read is named by the entry that its grant reserved, and the macro returns these names in command order
independently of the fill order, so a burst written into the wrong entry is seen at the slice.

==========================================  ================================================================
Check                                       Kind
==========================================  ================================================================
beats of a slice in its grant order         error at the slice input
bypass never passes an older entry          error at the bypass
one beat on the return bus per cycle        error
spacing of one slice's bursts               error on the bus
read tracker within its depth               error at launch
return FIFO within its credits              error at the slice
credits within ``RETURN_CREDITS``           error at the top
a beat only with a credit                   error at release
buffer written only into a reserved,        error at the capture register
unfilled entry, read only when filled       error at the buffer read
every ``rd_valid`` has a reserved entry     error
share bound, held counts, each entry        invariants
free or held once, fill order holds
reserved unfilled entries
every read returns                          liveness: the idle state can be reached from every state
no deadlock                                 no state whose every successor is itself (stuttering)
==========================================  ================================================================

Sizes and run times
-------------------

Each model runs at the smallest size at which requests collide. One address is shared by all bursts. Times are
from ``make model`` on one thread of the build machine.

================  ==================================================  ==========  ======  ==========================
Run               Size                                                States      Time    Result
================  ==================================================  ==========  ======  ==========================
messages_two      2 slices, buffer 3, share 2, reserve 1, floor 1,     658,002     30 s    no error
                  output queue 2, skid 2, 1 return credit, 3 bursts
                  a slice
messages_three    3 slices, buffer 4, share 2, reserve 3, floor 1,     2,009,912   185 s   no error
                  2 bursts a slice, the rest as above
return_order      2 slices, buffer 3, share 2, tracker 3, 2 return    584,532     195 s   no error
                  credits, spacing 1 and 2
================  ==================================================  ==========  ======  ==========================

The model's reserve and floor are scaled from the design's 16 and 4 by the condition that makes the rule work, a
reserve larger than the floors of all other slices together (16 > 3 x 4). The floor is 1, the smallest that has an
effect, so at three slices the reserve is 3 and the buffer 4. At two slices a stalled slice cannot fill the buffer
within its share, and the reserve of 1 lets a lone slice reach its share. The figures are from ``make model`` on
the commit that set ``FLOOR`` to 1.

Decisions
---------

These points are not stated by the specification and were decided while writing the models:

- ``bst_want`` with its type, the beat on the return bus and ``ret_credit`` are delivered in the step that sends
  them. No other party can see them in flight, so a delay only looks like a later send.
- A slice "has returned bursts waiting in the buffer" when at least one of its entries is filled.
- The capture register bypasses only when no buffer read was started in the cycle before, because that read takes
  the same bus cycle. The specification should state this rule with the bypass.
- A buffer read started in cycle d puts its burst on the bus in cycle d + 2, and its entry is free for a grant in
  cycle d + 1. The buffer has read it by then, and the earliest data for the new read are written four cycles
  later.
- The slice's read tracker is popped in the cycle the burst sits in its input register.
- A stalled link in the message model stops for good. A stall that ends is a delay, which the interleaving
  already covers.
- Shares are at most one less than the tracker depth (see the second finding).

Findings
--------

**Two stalled links still take every entry.** This finding is resolved by the floor. ``messages_three`` at its former
size (buffer 2, share 1, threshold 1) deadlocks with the first rule, in which only a slice with returned bursts
waiting in the buffer needs more than the threshold free:

#. Slices 0 and 2 each queue two reads, slice 1 a read and then a write.
#. The first reads of slices 0 and 2 are granted. Each slice then holds its one-entry share and the buffer of two
   is full. Slice 1's read waits.
#. Each first read returns and goes straight into its slice's return FIFO, so its entry is free again and neither
   slice has a burst waiting in the buffer.
#. The second reads of slices 0 and 2 are granted, since neither slice has a backlog, and fill the buffer again.
#. Both return links stop. The second reads' data wait in the buffer, and slice 1's read and the write behind it
   are never granted.

At full size the same happens when slice A, stalled, holds its 48 entries, and slice C's link stalls while its
returned bursts all sit in its return FIFO. C has no backlog, so it is granted the last 16 entries before its
first new read returns, about 40 cycles later, while the other ports send no reads. Their next reads, and the
writes behind them, then wait as long as A and C are stalled. The backlog rule depends on what a slice's link has
done so far, and a link can stop after its slice has taken entries.

The rule that replaced it, and holds whatever the links do, lets a slice take an entry while more than 16 are free,
or while it holds fewer than 4 entries. Entries taken while more than 16 are free leave at least 16, and below that each
stalled slice can add at most 4, so three stalled slices leave at least 4 entries, and a port that holds fewer
than 4 is granted one as soon as one is free. A lone stream still reaches its share of 48. The threshold must
exceed the floors of the other ports (16 > 3 x 4), which at three slices takes a buffer of 4, a threshold of 3
and a floor of 1. The model has this rule with ``FLOOR`` 1, and ``FLOOR`` 0 gives the first rule. At that size, with shares of 2, 3 bursts a
slice and reads and writes only, the floor rule gave no error in 27,583,938 states (1,307 s on two threads). The
same size with the plan's rule had no verdict after about 1,400 s, and is not needed to show the fault.

At the size of ``messages_three`` (2 bursts a slice) the first rule gives no error either (3,539,773 states,
330 s), because each stalled slice needs one read for its return FIFO and two for its share. ``make model`` therefore
checks the floor at three slices but does not itself show the first rule's deadlock, which the seeded fault below
shows at the former size. Bench test: ``rsp_stall``, in which port 2's link is stalled while its 8 reads fill its
return FIFO, port 1's link is stalled until port 1 holds its share, and port 2 then asks for further reads. Port 2
gets 4 entries and ports 0 and 3 issue all their bursts.

**The read tracker overflows at a share of 64.** ``return_order`` with the share equal to the tracker depth
reports ``read tracker overflow``. With ``WORDS_PER_PASS`` 8, one slice is granted three reads in cycles 1 to 3.
The first burst bypasses in cycle 5 and frees its entry, which a new grant takes in cycle 6. The second is read
from the buffer in cycle 7, its entry is granted again in cycle 8, and in cycle 10 the tracker would hold four
reads while the second burst is still in the spine register. A burst frees its entry when
it leaves the buffer, but pops the tracker only three or four cycles later, while a read granted on the freed
entry writes the tracker two cycles after its grant. The tracker therefore holds up to the share plus one reads
(a run with a deeper tracker shows the share plus one reached and never exceeded). At a share of 64 the 64-entry
tracker overflows. Shares above 63 must act as 63, or the tracker must hold 65 bursts. Bench test: ``stream``,
with ``SHARE0`` written to 64.

Seeded faults
-------------

Each check was seen to fail once on a copy of a model with one fault planted. Copies are made by hand and not
kept. Steps are the length of the counterexample.

.. list-table:: messages.m
   :header-rows: 1
   :widths: 40 36 6 18

   * - Fault planted
     - Printed
     - Steps
     - Bench test
   * - The arbiter grants a write when any queued type is a write, not only the oldest
     - ``grant for a burst of the other type``
     - 4
     - ``directed``
   * - The bypass ignores older entries of its slice
     - ``returns out of order``
     - 16
     - ``rsp_stall``
   * - The skid gives the macro a write ahead of an older read
     - ``slice bursts reach the macro out of order``
     - 7
     - ``random``
   * - As above, with the macro's order check removed
     - ``read sees its own later write``
     - 9
     - ``random``
   * - The skid gives the macro a read ahead of an older write, order check removed
     - ``read misses its own earlier write``
     - 8
     - ``random``
   * - The buffer drains without a return credit
     - ``beat sent without a return credit``
     - 11
     - ``rsp_stall``
   * - An empty read writes no tracker entry
     - ``return with no outstanding read``
     - 5
     - ``directed``
   * - ``ret_credit`` is sent when the beat enters the return FIFO
     - ``return FIFO overflow``
     - 10
     - ``rsp_stall``
   * - ``bst_want`` is reported twice for one burst
     - ``want for a full type queue``
     - 2
     - ``directed``
   * - No fill record for a read granted to a slice that holds no entry
     - ``read data with no reserved entry``
     - 5
     - ``latency``
   * - The capture fills the newest reserved entry
     - ``read data fill another slice's entry``
     - 7
     - ``workload``
   * - A drained beat is sent with another slice's valid
     - ``return on another slice's link``
     - 14
     - ``workload``
   * - ``bst_grant`` is sent twice for one grant
     - ``grant with no queued burst``
     - 4
     - ``workload``
   * - The top regains two credits for one ``ret_credit``
     - ``credit beyond the return FIFO``
     - 6
     - ``rsp_stall``
   * - The share test lets a slice reach its share plus one
     - ``invariant "share bound" failed``
     - 8
     - ``directed``
   * - The bypass does not lower the held count
     - ``invariant "held count matches the slice queue" failed``
     - 5
     - ``stream``
   * - The bypass does not return its entry to the free list
     - ``invariant "every entry free or held once" failed``
     - 5
     - ``stream``
   * - The skid count leaves out the bursts already in the skid
     - ``invariant "skid within its depth" failed``
     - 7
     - ``cmd_stall``
   * - A write also needs a free buffer entry
     - ``invariant "a waiting write is never held back" failed``
     - 11
     - ``rsp_stall``
   * - Return credits are 0 after reset
     - ``deadlock``
     - 15
     - ``latency``
   * - ``FLOOR`` 0 (the first rule), ``messages_three`` at buffer 2, share 1, threshold 1 (1,431,191 states)
     - ``deadlock``
     - 24
     - ``rsp_stall``

.. list-table:: return_order.m
   :header-rows: 1
   :widths: 40 36 6 18

   * - Fault planted
     - Printed
     - Steps
     - Bench test
   * - The bypass ignores older entries of its slice
     - ``bypass overtakes an older entry``
     - 12
     - ``rsp_stall``
   * - The capture fills the newest reserved entry
     - ``returns out of order``
     - 8
     - ``workload``
   * - The bypass ignores a buffer read started in the cycle before
     - ``two beats on the return bus in one cycle``
     - 8
     - ``random``
   * - The buffer read ignores the read started in the cycle before when it checks spacing
     - ``bursts closer than the slice's spacing``
     - 15
     - ``stream`` (``WORDS_PER_PASS`` 8)
   * - ``ret_credit`` is sent when the burst reaches the slice
     - ``return FIFO overflow``
     - 14
     - ``rsp_stall``
   * - The bypass spends no credit
     - ``credit beyond the return FIFO``
     - 11
     - ``rsp_stall``
   * - The bypass ignores the credit count
     - ``beat sent without a return credit``
     - 10
     - ``rsp_stall``
   * - The capture register keeps its valid while ``rd_valid`` is low
     - ``write to an entry that is free or already filled``
     - 6
     - ``latency``
   * - The buffer read does not test the filled bit
     - ``buffer read of an entry that is not filled``
     - 2
     - ``latency``
   * - No fill record for a read granted to a slice that holds no entry
     - ``read data with no reserved entry``
     - 4
     - ``latency``
   * - The tracker is written only while it is not empty
     - ``return with no outstanding read``
     - 8
     - ``latency``
   * - The share test lets a slice reach its share plus one
     - ``invariant "share bound" failed``
     - 3
     - ``directed``
   * - The bypass does not lower the held count
     - ``invariant "held count matches the slice queue" failed``
     - 5
     - ``stream``
   * - The bypass does not return its entry to the free list
     - ``invariant "every entry free or held once" failed``
     - 5
     - ``stream``
   * - A released entry keeps its filled bit
     - ``invariant "fill order holds reserved entries that are not filled" failed``
     - 8
     - ``stream``
   * - The fill order never pops its last entry
     - ``invariant "fill order holds reserved entries that are not filled" failed``
     - 5
     - ``latency``
   * - Return credits are 0 after reset
     - ``deadlock``
     - 7
     - ``latency``
   * - No ``ret_credit`` when a burst arrives in the cycle the return FIFO pops
     - ``liveness property "every read returns" violated`` (after 588 s)
     - 17
     - ``rsp_stall``

What the models leave out
-------------------------

- Resets of either domain, the ring node, configuration writes and share changes at run time.
- The request side (sort, merge, reorder networks), lane data, tags and the lane mask. An empty read differs from
  a read only in that its data are not checked.
- Four slices and the full buffer, share, skid and credit counts. The sizes above are the smallest at which the
  collisions occur.
- In the message model, all latencies: every message may take any time. In the return order model, writes, the
  skid and the macro's latency, which appear only through when ``rd_valid`` may come.
- Round robin: any eligible slice may be granted or drained, which includes every round-robin order. In the
  return order model a read may be granted to any slice below its share while an entry is free, which includes the
  backlog rule and the skid count.
- The read reorder's passes at ``WORDS_PER_PASS`` 8, which appear only as the spacing.
