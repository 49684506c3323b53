Protocol models
===============

The ordering rules of the engine are checked in two Murphi models before the
RTL is written. ``model/completion.m`` holds the completion messages of one
slice as atomic steps, and ``model/pipeline.m`` holds the slice pipeline one
clock edge at a time. Both check ownership, data, order and deadlock at the
smallest size at which requests collide.

``make -C model`` builds and runs both. They use the explicit-state checker
Rumur (Debian package ``rumur``), whose generated C is compiled with
``cc -O2 -mcx16 -pthread`` and run on two threads. Generated files and logs
go to ``build/model`` (or ``$(BUILD)``). The runs are not part of CI.

=========  =======================================================  ===================
Target     Runs                                                     Passes when
=========  =======================================================  ===================
``all``    both models                                              no error is found
``r1``     the pipeline without the head-bit bypass                 the checker reports R1
``c1``     the completion messages with an early restart            the checker reports C1
``clean``  removes the build folder
=========  =======================================================  ===================

Completion messages
-------------------

The model holds two clusters and two domains of one slice. Dispatch gives each
domain its next sequence number, a core completes it on either cluster, the
crossbar moves a cluster's head into the slice input, and the window check
accepts, discards or holds it as the ordering table of the specification
says. The picker releases any domain whose head slot is valid. The register
port can disable a domain and enable it again at its expected sequence plus
the window.

Besides the contract, the environment may make three faults, each once per
run: one restart, one completion repeated by its core, and one dispatch past
the contract. A disable of a domain whose completion waits beyond the window
is always allowed, because that is the recovery path.

Every message that reaches the window check is matched against what its
domain's state allows. A live completion must be accepted into a free slot,
a completion must be a duplicate only of the one that holds its slot, and a
wait is allowed only for the sequence dispatched past the contract. Any
other outcome stops the run with an error. The checks are as follows.

==============  ===============================================================
Check           Property
==============  ===============================================================
order           each release is the oldest outstanding sequence of its domain
data            the released slot holds a completion of the current window
ownership       each valid slot holds the one outstanding sequence of its
                window position, and only while its domain is enabled
deadlock        from every reachable state, a state with no completion at a
                core, in a cluster queue, at the slice input or in a slot can
                be reached
==============  ===============================================================

The deadlock check is a Rumur liveness property. Because every register
action is budgeted, states in which the budget is spent can drain only by
releases, so a disable cannot hide a stuck domain.

Size
~~~~

The window is 2 slots and sequences count modulo 6. A window of 1 would allow
no reordering. The modulus must be a multiple of the window, because the
slot is the sequence modulo the window (64 and 8 in the design). It must
also leave room for all three ranges of the ordering table at their design
shape. The stale range equals the window, so that a restart at the expected
sequence plus the window makes the whole old window stale. The range beyond
the window must not be empty, because a wait and the late completion of C1
live there. Modulo 6 the window is offsets 0 and 1, beyond the window is 2
and 3, and stale is 4 and 5. Offset 3 plays the part of offset 55. Modulo 4
would have no range beyond the window.

Two clusters are the fewest at which completions of one domain overtake each
other on the way to the slice. Two domains are the fewest at which one
domain's wait blocks another. Each cluster queue holds one completion. A
deeper queue only adds delay, which the cores' free completion order already
gives.

Left out
~~~~~~~~

The model leaves out the slice pipeline (see below), bank conflicts, the
egress merge, the release FIFO and flow control, parity, domains that are
not implemented, counters and sticky bits. Release happens in one step. A
completion that a core repeats is assumed to reach the window check before
its domain has released a further window of sequences (rule 9 below).

Slice pipeline
--------------

The model holds one slice of two domains and two banks, with the sequence
modulo 4. Each rule firing is one edge of ``core_clk``. Its inputs are an
arrival at the slice input (none, or a domain and a sequence within the
domain's window), the output queue's ready, and a register write (none, a
disable or an enable).

It holds every stage and table of the pipeline in the plan: the 2-entry input
skid, the window check into the pending register with the duplicate check
against it, the enable, expected-sequence, slot-valid and head-bit flops, the
round-robin picker with its head re-arm and bypass term, the registered
grant, the bank input flip-flops shared by reads and writes, the macros as
arrays (bank ``(q + l) mod 2``), the capture register, and an output queue of
2 entries with the credit rule. A write that meets the registered grant on
its bank waits one cycle and the picker makes no grant in that cycle. A
disable cancels the pending completion of its domain. No other stall or
bypass is modelled.

==============  ===============================================================
Check           Property
==============  ===============================================================
order           each descriptor leaves in sequence order for its domain
data            each descriptor is the one written for its sequence. A macro
                entry is undefined again once read, so a read before the write
                or a second read of one write fails
ownership       a valid slot's data is in its bank or in the bank's input
                flip-flops, and the pending completion owns a free slot inside
                the window
head bit        the head bit equals the valid bit of the expected slot of an
                enabled domain
deadlock        from every reachable state, an empty pipeline with no valid
                slot can be reached
==============  ===============================================================

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~

Two domains and two banks are the fewest at which the bank skew, the
round-robin picker and bank conflicts between domains appear. At modulo 6
the model had 5.9 million states and did not finish within five minutes,
most of it in the deadlock check, so it was cut to modulo 4. That removes the
range beyond the window, so the pipeline model does not hold a completion
that waits in the input register. The completion model covers the wait.

The model also leaves out the counters, sticky bits and ``WAIT_STATUS``, the
register bus (a register write acts at one edge), BIST, the top's crossbar,
merge and FIFO (the output queue drains whenever its ready is high), and the
full depth of the output queue. The environment sends only sequences within
the window of the oldest descriptor not yet transferred at the output, at most
one repeated completion per run, and no repeat that would reach the window
check after a further window of releases. An enable is given only while no
completion or read of its domain is in the pipeline, which the register
port's access time of at least 8 ``reg_clk`` cycles (32 core cycles) makes
true for a disable followed by an enable.

Results
-------

The runs below were made with Rumur 2025.02.02 on two threads.

====================  =========  ============  ========  ==========================
Run                   States     Rules fired   Time      Result
====================  =========  ============  ========  ==========================
completion            3,753,578  13,632,768    157 s     no error found
pipeline              592,416    3,444,400     89 s      no error found
r1, head-bit check    391        831           0 s       invariant fails (expected)
r1, deadlock check    831,984    4,784,000     178 s     liveness fails (expected)
c1                    3,254      9,900         1 s       assertion fails (expected)
====================  =========  ============  ========  ==========================

The counterexample runs use one thread, which gives the shortest trace and
the same one on every run. Times depend on the load of the machine, and the
pipeline run has taken between 58 s and 89 s.

R1 counterexample
~~~~~~~~~~~~~~~~~

With ``BYPASS`` false the head bit is re-armed from the next slot's valid bit
alone. Domain 0 receives sequences 0 and 1 on consecutive edges.

====  ===================================================================
Edge  Event
====  ===================================================================
1     sequence 0 enters the input skid
2     sequence 0 passes the window check into the pending register,
      sequence 1 enters the skid
3     sequence 0 commits to bank 0, slot 0 valid, head bit set.
      Sequence 1 enters the pending register
4     the picker grants sequence 0 (expected becomes 1) while sequence 1
      commits to bank 1 and sets slot 1. The head bit is re-armed from the
      slot-1 valid bit before the edge, which is 0
====  ===================================================================

The last step of the trace reads as follows.

.. code-block:: text

   Rule "clock", arrival: 0, out_ready: false, action: 0, target: 0 fired.
   pending_valid:false
   expected[0]:1
   slot_valid[0][0]:false
   slot_valid[0][1]:true
   head[0]:false
   grant_valid:true
   grant.domain:0
   grant.seq:0
   bank_input[1].operation:WRITE
   bank_input[1].data:1
   invariant "head bit" failed

After edge 4 the domain has a valid head slot and a clear head bit. Only a
commit to the expected slot or a grant of the domain sets the head bit, and
neither can happen in this state, so the domain never releases again. The
second r1 run, without the head-bit invariant, confirms this: the liveness
check finds states from which the slice can never drain.

C1 counterexample
~~~~~~~~~~~~~~~~~

With the drain step of the restart procedure removed, domain 1 dispatches
sequence 0, whose completion is still in a cluster queue when software
disables the domain and enables it at expected sequence 2. Sequence 2 is then
dispatched, completed, accepted and released, so the expected sequence is 3.
The old completion of sequence 0 now has offset 3, the last offset beyond
the window, and waits at the slice input with no way forward.

Other findings
~~~~~~~~~~~~~~

Two more counterexamples were found while the completion model was built.
They need no switch of their own, because the rules below exclude them.

A completion that a core repeats, or its original when the repeat overtook it
on the other cluster, reached the window check after the domain had released
two more sequences. It waited beyond the window. At full size this happens to
a repeat that arrives more than 8 releases late, and one that arrives more
than 56 releases late is accepted as a new sequence.

A sequence dispatched past the contract was in flight when its domain was
restarted without the drain step. It fell inside the new window and was
accepted as the new sequence of the same number.

Rules decided in the models
---------------------------

The models fixed the following rules. Each is stated so that it can be
checked at the ports, registers or internal flops.

1. The head bit of a domain equals the valid bit of its expected slot after
   every edge. It is set on the edge at which a commit sets that slot-valid
   bit, not one edge later, and the grant is registered on the next edge.
2. When a grant and a commit to the next slot of the same domain fall on one
   edge, the re-armed head bit is set (the R1 bypass).
3. A disable wins over a commit on the same edge. The pending completion is
   cancelled, its slot-valid bit is not set, and it counts in
   ``DISABLED_COUNT``.
4. A completion checked in the cycle of a disable sees the domain enabled
   and enters the pending register. It is cancelled on the next edge.
5. A grant made in the cycle of a disable stands. Descriptors already granted
   before the disable edge are released, and only descriptors still held in
   slots are lost.
6. The model counts an accepted completion when it commits to its bank.
   The specification counts it in ``ACCEPT_COUNT`` when it passes the window
   check, so one that is cancelled from the pending register counts there and
   in ``DISABLED_COUNT``. The difference touches the counters only.
7. The duplicate check compares with the pending register in every cycle,
   also when the pending completion commits or is cancelled on that edge.
8. The dispatch contract counts from the oldest sequence not yet transferred
   at the egress port, and the newest dispatched sequence is at most 7
   above it. Counting from the slice's grant instead is equally safe.
9. A repeated completion is reported as a duplicate or as stale only if it
   reaches the window check before its domain has released 8 further
   sequences. A later one waits beyond the window, and one 56 or more
   releases late is accepted as a new sequence. Cores must therefore never
   repeat a completion.
10. A restart enables the domain only after every sequence dispatched before
    the disable has been discarded (C1). This also covers a dispatch that
    broke the contract, whose sequence would otherwise fall inside the new
    window.
11. A disable of a domain whose completion waits beyond the window discards
    that completion on the disable edge. The register path does not pass
    through the slice input, so this recovery works while the input is
    blocked.

Tests from the counterexamples
------------------------------

==========================  ====================================================
Case                        Bench runs
==========================  ====================================================
R1                          slice bench stream (back-to-back in-order
                            completions on one domain and on many), top bench
                            workload and aligned
C1                          top bench restart (a completion of the old window
                            arriving after the first new release), slice bench
                            restart
late repeat (rule 9)        top bench errors (repeats within 8 releases are
                            counted as duplicate or stale), slice bench window
                            (a repeat 9 releases late waits and is cleared by
                            a disable)
overrun and recovery        slice bench window (a completion beyond the window
(rules 10, 11)              waits, shows in ``WAIT_STATUS`` and is discarded by
                            a disable), top bench restart
disable against commit      slice bench restart and window, top bench restart
(rules 3 to 7)              and conflict
==========================  ====================================================
