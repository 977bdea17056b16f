.. ============================================================================
.. protocol_models.rst  Model checks of the line fill and tag pipeline
.. ============================================================================

=====================================================
Compression-tag prefetcher: protocol models
=====================================================

1 Design
========

Two Murphi models check the line-fill protocol and the partition's tag
pipeline before their RTL is written. ``model/line_fill.m`` holds the
messages between the partitions and the walker. Every message that a state
does not expect stops the run with an error. ``model/tag_pipeline.m`` holds
one partition's lookup pipeline and counter pipeline cycle by cycle, with all
of their tables and only the stalls and bypasses of the specification. Both
models are at the smallest size at which requests collide. ``make model``
runs them with rumur (section 6). Each counterexample in section 5 is a
testbench test.

Data is modelled as a version number per line. A memory write bumps the
version of its line, and only then are the invalidates sent to the slices.
A lookup records the version of the last invalidate that its slice accepted
before the lookup, and the data that answers it must be at least that
version (the specification, section 4.2).

2 Line-fill model
=================

2.1 Contents
------------

The model contains two partitions and the walker. A partition holds its tag
cache as a valid bit and a data version per line, its miss entries (open or
closed, demand or prefetch, sent or not, wanted or not), one waiting lookup,
a buffer for one accepted invalidate, its miss credits and a line buffer of
two slots. The walker holds a queue per partition and message kind, a wanted
mark on each queued prefetch, and its entries (waiting, fetching,
ready) with a target bit per partition, a ``no_merge`` bit, the data version
and, per partition, the version of that partition's last invalidate when the
fetch was sent. Its turn pointer holds at most one complete line. The fabric
answers requests in any order. The start state sets ``DEMAND_RESERVE`` to 1
or to 3, and it holds for the run.

The steps of the model are given in the following table. Each is one atomic
rule.

=========================  ==================================================================
Rule                       Action
=========================  ==================================================================
write line                 Memory version of the line goes up, an invalidate waits at
                           every slice
lookup miss                Lookup to an absent line waits on the open entry of the line, or
                           opens a demand entry. The first lookup that joins a sent prefetch
                           entry marks that entry wanted. A demand entry opened while a sent
                           prefetch entry of its line without waiters is in use is marked
                           wanted itself
prefetch                   Ranker opens a prefetch entry for a line with no open entry and
                           sends its message in the same step, one credit. It is held while
                           an entry of its line in use has an unsent wanted message
accept invalidate          Valid bit cleared, open entries of the line closed, invalidate
                           buffered for the miss port
send miss                  Demand miss, also that of a converted entry, enters its walker
                           queue, one credit
send wanted                A wanted entry whose miss has been sent sends a wanted message
                           after every invalidate that its partition accepted, while a demand
                           credit is held, and spends none. Every prefetch of its line queued
                           from the partition is marked wanted. Each of them was sent before
                           the message's lookup, since the prefetch rule holds the line's
                           later prefetches
send invalidate            Invalidate message enters its walker queue, one credit
walker invalidate          Sets ``no_merge`` on every entry of the line, frees the queue slot
walker merge, allocate     Demand or prefetch joins an entry of its line that is not yet
                           delivered, has no ``no_merge`` and does not yet serve the
                           partition, or else takes a free entry. A demand miss bids while an
                           entry is free. A prefetch bids while more than ``DEMAND_RESERVE``
                           entries are free, or while one is free and it is marked wanted.
                           The oldest marked prefetch is offered ahead of the older ones.
                           Invalidates go first, then demand misses, then prefetches, but a
                           partition's demand misses wait while it has a marked prefetch
                           queued. The queue closes up over the prefetch taken. The filter answer (a hit gives a cancel) is chosen
                           freely
fabric request             Entry sends its fetch after every older entry of its line is
                           delivered. Data version is read here
fabric response            Any fetching entry, in any order
turn pointer stops         While no line is held, a complete line whose older entries of its
                           line are delivered becomes the held line
fill                       Line or cancel goes to every target when each holds a fill
                           credit and every older entry of the line has been delivered.
                           Another line than the held one goes only while the held line
                           lacks a credit and shares no partition with it
deliver line               Line buffer head serves the oldest sent entry of its line in the
                           partition
=========================  ==================================================================

When a line is delivered to an open entry of an absent line, the line is
installed. A closed entry installs nothing. Every waiter of the entry is
answered with the line's version. A cancel that reaches an entry with a
waiter makes it a demand entry that sends its miss again, and a cancel that
reaches an entry without waiters frees it.

2.2 Sizes
---------

The sizes of the model are given in the following table.

==============================  =======  ===================================================
Item                            Value    Reason
==============================  =======  ===================================================
Partitions                      2        Merge across partitions
Lines                           2        Two lines compete for the walker entries
Walker entries                  3
``DEMAND_RESERVE``              1 and 3  With 1, a prefetch can allocate while another
                                         entry of its line is in flight. With 3, no prefetch
                                         has room of its own
Miss entries per partition      2        A closed entry and a new entry of one line
Waiting lookups per partition   1
Line buffer slots (fill         2
credits)
Demand and invalidate credits   1
Prefetch credits                2        Two prefetches of one line queued, the second
                                         sent after an invalidate closed the first one's
                                         entry
Invalidates buffered            1
Memory writes                   1        One write, with an invalidate to both slices
Lookups and prefetches          3        Total over both partitions in one run
==============================  =======  ===================================================

2.3 Properties
--------------

The properties checked are given in the following table.

==========================================  =====================================================
Property                                    Check
==========================================  =====================================================
Answer no older than its invalidate         Assertion on every answer from a fill, and an
                                            invariant on every valid line (a hit returns it)
No install from an old fetch                Assertion at install: the partition's last
                                            invalidate is the one it had when the fetch was sent
No lost or duplicated miss                  Invariant per partition and line: sent entries
                                            equal queued messages plus target bits plus line
                                            buffer slots
Unexpected message                          Assertion: a fill or cancel finds a sent entry of
                                            its line, and a line buffer slot is free
Credits                                     Range checks, and invariants that credits plus
                                            queue slots (miss) or line buffer slots (fill) are
                                            constant
One open entry per line                     Invariant
Wanted marks                                Invariant: only on queued prefetches
Marked prefetch waited on                   Invariant per partition and line: a waiting lookup
                                            of the line has a sent entry whose rank (the sent
                                            entries of the line at or ahead of it) is at least
                                            the fills of the line in walker entries and line
                                            buffer slots plus the marked prefetches
Turn pointer                                Invariant: it holds only a complete line whose
                                            older entries of its line are delivered
Waiting lookup                              Invariant: its entry is live and of its line.
                                            Liveness: it is answered
Miss entry retires, walker drains           Liveness. With ``DEMAND_RESERVE`` 3, a prefetch
                                            entry without waiters whose message is still
                                            queued counts as retired, since the walker takes
                                            it only once a lookup waits on it
Deadlock                                    A state with no enabled rule, other than the
                                            drained end state
==========================================  =====================================================

A partition's fills of a line serve its sent entries of that line oldest
first, and its marked prefetches leave the walker queue ahead of its other
misses. The fills of the marked prefetches are therefore the next ones after
those already in walker entries and line buffer slots, and a lookup waits on
each of them only if its entry's rank reaches the last. For a lookup on a
sent entry the invariant states exactly that no prefetch on which no lookup
waits is marked. A lookup whose entry is unsent (a demand entry before its
miss leaves, or one that a cancel has turned into a demand entry) counts for
no mark, which is stricter than the rule. The bound is tight, and a run
that asks for one fill more fails within 175 states. States with two marked
prefetches of a line, and with a mark behind a fill already in a walker
entry, are reached.

Liveness properties are checked as rumur checks them: from every reachable
state, a state where the property holds can be reached. With
``DEMAND_RESERVE`` 3, the liveness of a waiting lookup therefore shows that a
lookup waiting on a prefetch can always still be answered. It does not show
that the lookup is answered on every path, and it gives no time bound.

2.4 What the model leaves out
-----------------------------

The four beats of a line are taken as one step, because they hold the fill bus
and the partition acts only on a whole line. Link delays and the return time
of credits are left out, because they only delay steps that the model already
takes in any order. For the same reason the turn pointer may stop at any
complete line, and its order over the entries is left out. The model has no
time, so it cannot show the bounded wait of the fill bus, and a run without
the turn pointer's reservation passes as well. Lookups that hit are not steps
of their own. The reset discard window, the BIST drain, the filter contents
and aging, and back pressure on the fabric request are left out. So is the
filter clear, during which a partition's demand misses are not held behind
its wanted prefetches. The miss port of the RTL holds one prefetch line, and
the ranker's later prefetches wait behind it while M17 holds it back. The
model lets a prefetch of another line go in that time, so it allows more
orders than the RTL. The budget of three requests and one write keeps the
run under five minutes. With four requests the run
reached about 18 million states and did not finish its liveness check in five
minutes.

The model does not reach a lookup whose demand entry stands behind two closed
prefetch entries of its line, because that needs three miss entries and two
writes to one line. Three miss entries alone took the run to 3,420,459 states
and 286 s. At three miss entries, two writes and two versions per line, a run
in which a demand entry's wanted message marked only the oldest unmarked
prefetch of its line stopped at a stuck state of that case after 27,427,211
states in 759 s. The model without M17 and without the invariant on marked
prefetches found no error at those sizes in the 108 million states that it
explored in one hour. The model as committed found no error there in the 37.7
million states that it explored in 20 minutes. Neither run finished, so
liveness was not checked at those sizes, and the invariant was checked only
on the states explored.

3 Tag pipeline model
====================

3.1 Contents
------------

The model is clocked: each rule is one clock edge, with the inputs of that
cycle as parameters. In each cycle at most one of a request (lookup or
invalidate), a fill start or a prefetch arrives, and one waiter may be
answered. The port may hold the next lookup back for a bubble while a
waiter's line is in the line buffer, and may refuse the next request cycle
in a cycle without other inputs. The stages are those of the specification,
section 2.2.

=======  =========================================================================
Stage    Work in the model
=======  =========================================================================
L0       Port register. A request that a fill slot or a bubble keeps out of L1
         waits in a two-entry input buffer, whose head goes to L1 before the port
         register
L1       Tag array read, or the tag write of an install (which also clears the
         way's valid bit)
L2       Compare against the tags read in L1 and the valid flops. Hit updates
         pseudo-LRU. Miss joins the open entry of its line or opens one, and takes
         a waiter slot. Invalidate clears valid and closes the open entry. Probe
         decides whether the line is installed
L3       Bank read of a hit, or the data write of all banks and the valid set of
         an install. A waiter may be answered from the line buffer in any cycle
         whose L3 slot has no hit
=======  =========================================================================

The tables are the tag array, the valid flops, both data banks (interleaved by
word), the pseudo-LRU bit, the miss entries, the waiter slots, the line buffer
and the counter row. A ghost table holds the line and version last installed
in each way. ``l2_req_ready`` is a register, computed at each edge. It rises
only while the buffer after the edge and a request admitted by the old ready
come to at most one, and while the free entries and waiter slots exceed the
lookups in the buffer, L0 and L1 and a miss in L2.

The counter path is a single-port SRAM row with read, modify and write
stages. The modify stage takes the value of the write stage in place of the
SRAM word when a write is in flight. A sampled update waits in a holding
register, and the aging sweep in a pending bit, while the port is taken by a
write. A ghost reference applies every update and halving in the order the
operations enter the read stage. The counter path shares no table, port or
stall with the lookup path, so it runs from a second start state with the
lookup path idle. This checks the same states as the product of the two at
a small part of the state count.

3.2 Sizes
---------

The sizes of the model are given in the following table.

=====================  =====
Item                   Value
=====================  =====
Sets                   1
Ways                   2
Lines                  3
Words per line         2
Miss entries           2
Waiter slots           2
Line buffer slots      2
Input buffer entries   2
Memory writes          2
Counters in the row    2
Counter range          0 to 3, saturating
Sampled update gap     4 cycles
=====================  =====

3.3 Properties
--------------

The properties checked are given in the following table.

====================================  ==========================================================
Property                              Check
====================================  ==========================================================
Hit returns the installed word        Assertion at L3: the bank word equals the line and
                                      version installed in the way when L2 compared
Answer no older than its invalidate   Assertion on every hit and every answer from the line
                                      buffer
Line in two ways                      Invariant
Valid way names its installed line    Invariant
DR-11                                 Assertion: a miss in L2 finds a waiter slot, and an entry
                                      when its line has none open. Assertion: no request is taken
                                      while ready is low, and no displaced request overruns the
                                      input buffer
One open entry per line               Invariant
Waiter has a live entry               Invariant
No lost update or halving             Assertion at the counter write: the row equals the
                                      reference. Assertion: no sampled update overruns its
                                      holding register
Progress                              Liveness: every waiter answered, every entry retires.
                                      Deadlock: no state whose only steps lead back to itself
====================================  ==========================================================

3.4 What the model leaves out
-----------------------------

Cancels, the miss port and its credits are left out, because the line-fill
model covers them. A fill starts for any entry without one while a line
buffer slot is free, and carries the version of memory when its entry
opened. The model has one set, so set index and the set conflicts of a real
lookup stream collapse into one. The sampler hash and the ranker are left
out. An aging tick is not taken while the previous one still waits for the
port, which holds while ``AGE_INTERVAL`` is larger than the wait of at most
two cycles.

Refusals come only in cycles without other inputs, and a full input buffer
is not reached at these sizes. A request and a prefetch never arrive in the
same cycle, so the entry that a prefetch leaves for the request taken while
``l2_req_ready`` is high (M5) is not exercised. The liveness checks cannot
find a prefetch held back for as long as hits of its line go on, since from
such a state a path on which the hits stop always exists. The model compares
the tags in L2, and the RTL one cycle earlier, in L1, with the hit
registered into L2.

4 Decisions
===========

The specification did not settle the following points. The models use the
choice given in the table, and the RTL must do the same. Those named in
section 5 decide cases that fail otherwise.

=====  ==================================================================================
No.    Decision
=====  ==================================================================================
M1     A fill or cancel serves the oldest entry of its line whose miss has been sent.
M2     A cancel that reaches an entry with waiters makes it a demand entry and sends its
       demand miss again, whatever its kind. A cancel that reaches an entry without
       waiters frees it.
M3     A partition sends no demand miss or prefetch while an invalidate that it accepted
       earlier has not been sent.
M4     The walker merges a miss only into an entry that does not yet serve the partition
       of the miss. Otherwise it allocates an entry.
M5     A prefetch opens an entry only while the free entries exceed the lookups between
       the port and L2 that may still miss, plus one while ``l2_req_ready`` is high. A
       lookup in L2 that hits is not counted.
M6     A prefetch does not open an entry in a cycle in which a miss or an invalidate of its
       line is in L2. A hit of its line does not hold it back.
M7     A miss entry and its line buffer slot are freed when the install is done and no
       waiter is left, and not in a cycle in which a miss in L2 joins the entry.
M8     The data write of an install sets the valid bit only if the entry is still open
       and no invalidate of the line is in L2 in that cycle.
M9     The tag write clears the way's valid bit. The victim is an invalid way, else the
       pseudo-LRU way, chosen when the tag write is planned.
M10    The fill port plans its tag-array cycle (probe or tag write) one edge ahead, and
       the request that the slot keeps out of L1 waits in the input buffer. A tag
       write goes before a probe, and probes go in line buffer order. The fill of an
       entry opened by a demand miss goes to its tag write without a probe. A tag write
       is planned only while no other is planned, in L1 or in L2.
M11    Waiters are answered from the line buffer as soon as the line is complete,
       before or after the install, one per cycle in L3 slots without a hit.
M12    The counter SRAM reads only in a cycle without a write. A sampled update waits in
       a one-deep holding register and the sweep in a pending bit. The update goes first.
M13    The walker takes a partition's invalidates ahead of its demand misses and
       prefetches, and sets ``no_merge`` on every entry of the line, also one not yet sent.
M14    A cancel takes a walker entry and a fill credit like a line, and waits for the older
       entries of its line.
M15    The fabric reads memory when the request is sent, which is the oldest data it may
       return.
M16    A lookup that joins a sent prefetch entry without waiters, or that opens a demand
       entry while a sent prefetch entry of its line without waiters is in use, makes its
       partition send a wanted message after any demand miss of that entry. The walker
       marks every prefetch of the line queued from the partition.
M17    A partition sends no prefetch while an entry of its line in use has an unsent
       wanted message. The prefetch is sent once the message has left, or dropped if its
       line then has an open entry.
=====  ==================================================================================

The fetch hold-back of the specification (a fetch waits until every older
fetch of its line is delivered) is not needed for these properties once fills
and cancels leave in allocation order. The model without it passed in
3,092,245 states. The hold-back is kept, since it costs nothing and bounds
the fill buffer.

5 Counterexamples
=================

Each case below was found by a run. Those marked "spec" show a rule that
the specification did not state. The others were found by removing one
rule of the specification from the model, and show that the rule is needed.
The traces are written for the testbench, with the partitions called P0 and
P1 and the line X.

=====  =====  ==============================================================================
Case   Kind   Trace and failure
=====  =====  ==============================================================================
LF-1   spec   P1 misses X (demand entry, not yet sent). An invalidate of X closes it. A
              prefetch of X opens a second entry and is sent first. The walker returns a
              cancel, which P1 matches to the older entry whose miss was never sent.
              Fixed by M1.
LF-2   spec   As LF-1, but both messages are sent and the walker takes the prefetch before
              the older demand miss. The cancel reaches the closed demand entry, which
              still has a waiter. Fixed by M2.
LF-3   spec   P0 misses X and the walker fetches X. P1 accepts an invalidate of X, misses
              X and sends the demand miss before the invalidate. The walker merges it into
              P0's fetch, and P1 installs the line fetched before its invalidate. Fixed by
              M3.
LF-4   spec   P0 misses X, accepts an invalidate of X and prefetches X. Both messages
              reach the walker after the invalidate. The demand miss allocates an entry and
              the prefetch merges into it, so one target bit stands for two entries and one
              of them is never filled. Fixed by M4.
LF-5   rule   Walker takes P1's demand miss ahead of P1's queued invalidate: as LF-3.
LF-6   rule   Invalidate does not set ``no_merge``: as LF-3.
LF-7   rule   Invalidate does not close the entry: P0 installs its own fetch sent before
              the invalidate.
LF-8   rule   A cancel leaves ahead of an older fetch of its line: the fetch then reaches
              P0's new entry opened after the invalidate and installs.
LF-9   spec   P1 sends a prefetch of X, which stays queued at the walker. P1 accepts an
              invalidate of X, which closes the prefetch entry. A lookup of X finds no open
              entry, opens a demand entry and sends no wanted message. The walker takes the
              demand miss, whose fill serves the oldest entry of X in P1, the closed
              prefetch entry. The lookup then waits on the queued prefetch, which the walker
              never takes with ``DEMAND_RESERVE`` 3. Fixed by M16. The bench shows the
              case in ``parked_invalidate`` and ``parked_load``.
LF-10  rule   No wanted message: with ``DEMAND_RESERVE`` 3, a lookup that joins a queued
              prefetch is never answered.
LF-11  rule   The turn pointer stops at a line that waits for an older entry of its line.
              The held line keeps that entry from the fill bus, and the model deadlocks.
LF-12  spec   P0 prefetches X, accepts an invalidate of X, which closes the prefetch
              entry, and prefetches X again. Both prefetches stay queued at the walker. A
              lookup of X joins the second entry, and its wanted message marks only the
              oldest unmarked prefetch of X, the first. The walker takes it, and its fill
              or cancel frees the closed entry. The second prefetch stays behind
              ``DEMAND_RESERVE`` 3, and the lookup is never answered. Fixed by marking
              every queued prefetch of the line (M16).
LF-13  spec   P0 prefetches X, and a lookup of X joins the prefetch entry, which becomes
              wanted. Before the wanted message leaves, P0 accepts an invalidate of X, which
              closes the entry, sends the invalidate and prefetches X again. The wanted
              message then marks both queued prefetches of X, although the lookup waits
              only for the first fill of X. The second prefetch would take a demand miss's
              room and go ahead of P0's demand misses. Found by the invariant on marked
              prefetches after 14,176 states. Fixed by M17. The bench run
              ``wanted_before_prefetch`` places the case.
TP-1   spec   A lookup is accepted with two free entries. Two prefetches take both before
              the lookup reaches L2, which then misses with no entry (DR-11). Fixed by M5.
TP-2   spec   X is installed and its entry has no waiter left. A lookup of X compares in
              L2 in the cycle of the data write, misses and joins the entry in the cycle in
              which the entry is freed. The waiter is never answered. Fixed by M7.
TP-3   spec   An invalidate of X closes X's entry after its probe. The tag write and data
              write go on, valid is set, and a later lookup hits data older than the
              invalidate. Fixed by M8. Dropping either half of M8 fails the same way.
TP-4   rule   A prefetch of X and a miss of X in L2 open two entries in one cycle. With a
              probe on every install this only costs a second fetch. Without the probe
              on demand fills X is installed in both ways. Fixed by M6, which makes the
              probe of demand fills unneeded (M10).
TP-8   rule   A demand fill's tag write planned while a probed fill's tag write is in L1
              picks the way that the other has just made invalid, and the first line's
              valid bit is then set under the second line's tag. Fixed by the spacing of
              tag writes in M10.
TP-5   rule   Valid set at the tag write (DR-5): a lookup hits the new tag and reads the
              evicted line's word. Valid not cleared at the tag write: a valid way names
              another line than its tag.
TP-6   rule   Ready computed without the lookups in flight (DR-11): a miss finds no entry.
TP-7   rule   Counter modify stage without bypass: an update and a halving of the row
              follow each other through the stages, the second reads the SRAM before the
              first is written, and the first result is lost (DR-13).
=====  =====  ==============================================================================

6 Running the models
====================

``make model`` (the make include ``model/model.mk``) generates each verifier
with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads
with a limit of 300 s. A run fails when the verifier reports an error, exits
with an error or reaches the limit. The error trace is printed, and the full
log is kept in ``build/model``. The line-fill model checks for stuck states,
because its drained end state only loops on itself. The pipeline model checks
for stuttering states.

The results of the runs with the models as committed are given in the
following table. Times are wall time on four threads, and depend on the
other work on the machine. Two runs of the line_fill model took 184 s and
204 s.

=============  ============  ============  ========  ======
Model          States        Rules fired   Time      Result
=============  ============  ============  ========  ======
line_fill      2,663,886     11,361,034    184 s     pass
tag_pipeline   1,355,927     9,206,532     113 s     pass
=============  ============  ============  ========  ======
