Interface
=========

Gunnera-ROB is the egress reorder engine of the network processor. Eight
core-cluster ports deliver completions out of order, and two egress ports
release each order domain's descriptors in sequence. This document specifies
what is seen at the ports and registers, fully enough to verify the engine
from it. The plan (doc/plan.rst) gives the structure behind it.

This document specifies revision 0x02 of the engine. Section Revisions gives
the points in which revision 0x01, and the parts of releases 1.3 to 1.6 that
also read revision 0x02, differ from it. Every other statement holds for them
too.

All transfers use valid and ready. A transfer happens at a rising edge of
``core_clk`` at which both are high. A source that has raised valid keeps it
and its data until the transfer. A core reset, or a march started while a
descriptor waits at an egress port, drops ``eg<p>_valid`` and loses that
descriptor.

Top ports
---------

=================================  =====  ======  ==========================================
Port                               Dir    Width   Meaning
=================================  =====  ======  ==========================================
``core_clk``                       in     1       core clock, 900 MHz
``core_rst_n``                     in     1       core reset, active low, asynchronous
``reg_clk``                        in     1       register port clock, 250 MHz, asynchronous
``reg_rst_n``                      in     1       register port reset, active low, asynchronous
``cpl<i>_valid``, i = 0..7         in     1       completion offered by cluster i
``cpl<i>_ready``                   out    1       completion taken
``cpl<i>_data``                    in     80      completion word, see below
``eg<p>_valid``, p = 0..1          out    1       descriptor offered to transmitter p
``eg<p>_ready``                    in     1       transmitter p takes it (Interlaken flow control)
``eg<p>_data``                     out    64      descriptor
``csr_req``                        in     1       register request, held until ``csr_ack``
``csr_write``                      in     1       1 for a write
``csr_addr``                       in     16      word address
``csr_wdata``                      in     32      write data
``csr_ack``                        out    1       one ``reg_clk`` cycle, ends the access
``csr_rdata``                      out    32      read data, valid while ``csr_ack`` is high
``scan_en``                        in     1       scan shift enable
``test_mode``                      in     1       test mode, holds the top's clock gates open
``scan_in``                        in     32      scan chain inputs
``scan_out``                       out    32      scan chain outputs
=================================  =====  ======  ==========================================

``cpl<i>_ready``, ``eg<p>_valid``, ``eg<p>_data``, ``csr_ack`` and
``csr_rdata`` come straight from flip-flops.

The completion word is laid out as follows.

========  ==========  ============================================
Bits      Field       Meaning
========  ==========  ============================================
63:0      descriptor  released unchanged
69:64     sequence    6-bit sequence number within the domain
78:70     domain      order domain, 0 to 511
79        parity      even parity over bits 78:0
========  ==========  ============================================

The slice of a domain is ``domain[1:0]`` and its local index is
``domain[8:2]``. Slices 0 and 1 release to ``eg0``, slices 2 and 3 to
``eg1``.

Completion ordering
-------------------

Each domain has an expected sequence (6 bits) and an 8-slot window. For a
completion of sequence ``q`` the offset is ``(q - expected) mod 64``.

==================================  ==================================================
Case                                Outcome
==================================  ==================================================
local index ``DOMAINS`` or more     discarded, ``UNIMPL_COUNT`` +1, sticky ``UNIMPLEMENTED``
domain disabled                     discarded, ``DISABLED_COUNT`` +1
offset 0 to 7, slot free            accepted, ``ACCEPT_COUNT`` +1
offset 0 to 7, slot already held    duplicate, discarded, ``DUPLICATE_COUNT`` +1, sticky ``DUPLICATE``
offset 8 to 55                      beyond the window: waits at the slice input
offset 56 to 63                     stale, discarded, ``STALE_COUNT`` +1, sticky ``STALE``
==================================  ==================================================

The first rule that matches applies. A completion whose parity is wrong is
discarded at its port, ``PARITY_COUNT[i]`` +1 and sticky ``PARITY[i]`` set,
because its domain field cannot be trusted. A slot counts as held from the
cycle in which its completion passes the window check, not only once it is
written, so a second completion with the same sequence is a duplicate however
close behind it arrives.

An enabled domain whose expected slot is held releases that descriptor on
its egress port and advances its expected sequence by one. Each domain's
descriptors leave in sequence order. Descriptors of different domains have
no order between them at the egress ports, and the engine keeps none, even
within one cluster port.

Arbitration is round robin everywhere. Each slice picks, in each cycle in
which it may release, the ready domain with the lowest local index above the
one it picked last, wrapping to the lowest ready index. After reset the
search starts at local index 0. The crossbar picks among the cluster ports
that target a slice, and each egress merge among its two slices, by the same
rule.

A completion that waits beyond the window holds its slice input, so the
completions behind it, from every cluster, wait too. It is re-checked every
cycle and proceeds as soon as its offset falls to 7 or below. The slice shows
it in ``WAIT_STATUS`` and counts its cycles in ``WAIT_CYCLES``. Disabling
its domain discards it.

The dispatch contract
~~~~~~~~~~~~~~~~~~~~~

Dispatch keeps the newest dispatched sequence of a domain at most 7 above
the oldest one not yet transferred at the egress port. Under that contract no
completion waits beyond the window, and the slice input never blocks on a
window. A core never repeats a completion. A repeat is recognised as a
duplicate or as stale only while it arrives within 8 releases of the
original; a later one waits beyond the window or is taken as a new sequence.

A completion is checked against its domain's window as the window stands
before the edge that ends the check's cycle. Sequence e+8, checked in the
cycle in which e is granted, is beyond the window and waits one more cycle
(counted in ``WAIT_CYCLES``). A copy of e checked up to and including the
grant's cycle is a duplicate, and one checked after it is stale.

Disable, enable and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Disabling a domain clears its slot-valid bits, so held descriptors are lost.
A descriptor already granted to the release path before the disable takes
effect still leaves, and so does one granted in the cycle in which the
disable write acts, whose grant also advances the expected sequence. A completion of that domain that has passed the window
check but is not yet written is cancelled and counted in ``DISABLED_COUNT``,
and so is a completion that waits beyond the window at the slice input.
Completions that arrive while the domain is disabled are discarded and
counted. The expected sequence keeps its value while the domain is
disabled.

Only a change of an enable bit from 0 to 1 enables a domain. Through
``DOMAIN_CTRL`` the expected sequence is then loaded from the value written
with the enable. Through ``DOMAIN_ENABLE`` it is loaded with the current
expected sequence plus 8, modulo 64. A write that leaves an enable at 1
changes nothing, so a read-modify-write of either register under traffic
cannot restart a live domain.

Restart procedure. Software disables the domain and keeps it disabled until
every sequence dispatched before the disable has completed (and been
discarded) or its core has been stopped. It then enables the domain at the
old expected sequence plus 8. The first 8 sequences above the old window are
thereby skipped, and dispatch resumes at the new expected sequence. The
engine reports no drain status per domain, so software takes it from its own
dispatch records and the cores' completion reports. A
completion of the old window that arrives after the restart would otherwise
be stale only until the first new release, and after that would wait beyond
the window and block the slice.

After reset every domain is enabled with expected sequence 0.

Release path and latency
~~~~~~~~~~~~~~~~~~~~~~~~

On an idle engine with ``eg<p>_ready`` high, a completion whose sequence is
its domain's expected one is transferred at its egress port 12 cycles after
the edge at which it was transferred at its cluster port.

Each slice accepts at most one completion and releases at most one
descriptor per cycle. Each egress port transfers at most one descriptor per
cycle, and both together sustain two per cycle when completions are spread
over domains of all four slices.

Egress flow control
~~~~~~~~~~~~~~~~~~~

``eg<p>_ready`` may change in any cycle. A descriptor leaves exactly when
``eg<p>_valid`` and ``eg<p>_ready`` are high at an edge. Each egress port has
a release FIFO of 512 descriptors, and its output stage holds 2 more. When the
FIFO is full each slice of that port grants up to 8 more descriptors, which
advance ``EXPECTED``, and then stops; its windows fill, and later completions
of its domains wait at its input.

Bank conflicts
~~~~~~~~~~~~~~

A slice writes and reads its eight banks in the same cycle unless both go to
one bank. The read then goes first and the write waits one cycle. The picker
does not grant in that cycle, so the write never waits more than one cycle.
Each such cycle counts in ``CONFLICT_COUNT``. Conflicts change timing only,
never the order or the content of releases.

Register port
-------------

An access is a level handshake on ``reg_clk``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and holds them
until it samples ``csr_ack`` high. ``csr_ack`` is high for exactly one
``reg_clk`` cycle, and ``csr_rdata`` is valid in that cycle (0 after a
write). The requester drops ``csr_req`` for at least one cycle between
accesses. An access takes between 8 and 16 ``reg_clk`` cycles, counted from
the edge that first samples ``csr_req`` high to the edge that samples
``csr_ack`` high, both included.

Addresses are word addresses. ``csr_addr[15:12]`` selects the top (0) or
slice ``s`` (``s + 1``). An address that maps to no register reads 0 and
ignores writes, and is still acknowledged. Bits that a table does not list
read 0 and ignore writes.

Top registers (``csr_addr[15:12]`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ======  ==========================================================
Address  Name                 Access  Bits
=======  ===================  ======  ==========================================================
0x000    ``ID``               R       0x524F_4202; the low byte is the revision
0x001    ``BIST_CTRL``        RW      W: bit 0 = 1 starts the march. R: bit 0 busy,
                                      bit 1 done, bit 2 fail (any macro)
0x002    ``BIST_FAIL_SLICE``  R       bit ``8*s + b``: bank ``b`` of slice ``s`` failed
0x003    ``BIST_FAIL_FIFO``   R       bit ``2*p + k``: FIFO macro ``k`` of port ``p`` failed
0x004    ``BIST_CYCLES``      R       ``core_clk`` edges of the last march after the one
                                      at which ``BIST_CTRL`` turns busy, up to and
                                      including the one at which it turns done
0x010+i  ``PARITY_COUNT[i]``  RW      bits 15:0 parity discards at port ``i``, holding at
                                      0xFFFF, where a discard still sets
                                      ``PARITY_STICKY`` bit ``i``; a write clears
0x018    ``PARITY_STICKY``    RW1C    bit ``i``: port ``i`` saw a parity error
0x020+p  ``EGRESS_COUNT[p]``  RW      descriptors transferred at port ``p``; a write clears
=======  ===================  ======  ==========================================================

Slice registers (``csr_addr[15:12]`` = s + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====================  ======  ====================================================
Address        Name                   Access  Bits
=============  =====================  ======  ====================================================
0x000+l        ``DOMAIN_CTRL[l]``     RW      bit 0 ``ENABLE``; bits 13:8 ``EXPECTED`` (read:
                                              current; write: loaded on a 0 to 1 change of
                                              ``ENABLE``); bits 23:16 ``SLOT_VALID`` (read
                                              only, bit ``k`` for sequence slot ``k``)
0x080+w        ``DOMAIN_ENABLE[w]``   RW      bit ``i``: enable of domain ``32*w + i``
0x100          ``STICKY``             RW1C    bit 0 ``DUPLICATE``, bit 1 ``STALE``, bit 2
                                              ``UNIMPLEMENTED``, bit 3 ``WINDOW_WAIT``, bit 4
                                              ``CONFLICT``
0x101          ``WAIT_STATUS``        R       bit 31 a completion waits now; bits 13:8 its
                                              sequence and bits 6:0 its local index (of the
                                              latest one that waited)
0x102          ``WAIT_CYCLES``        RW      cycles with a completion waiting beyond the window
0x103          ``ACCEPT_COUNT``       RW      completions that passed the window check
0x104          ``RELEASE_COUNT``      RW      descriptors transferred to the top
0x105          ``DUPLICATE_COUNT``    RW      duplicates discarded
0x106          ``STALE_COUNT``        RW      stale completions discarded
0x107          ``DISABLED_COUNT``     RW      completions discarded for a disabled domain
0x108          ``UNIMPL_COUNT``       RW      completions for domains not implemented
0x109          ``CONFLICT_COUNT``     RW      cycles in which a write waited for a read
=============  =====================  ======  ====================================================

Counters are 32 bits and wrap. A write of any value to a counter clears it.

Slice sticky bits. ``DUPLICATE``, ``STALE``, ``UNIMPLEMENTED`` and
``WINDOW_WAIT`` are set at the ``core_clk`` edge at which the counter of their
event (``DUPLICATE_COUNT``, ``STALE_COUNT``, ``UNIMPL_COUNT``,
``WAIT_CYCLES``) counts the event, whether or not a write clears that counter
and drops the count. ``CONFLICT`` is set at the edge that ends a cycle in
which a write waits for a read, which is one edge before ``CONFLICT_COUNT``
counts that cycle, and it is set whether or not ``CONFLICT_COUNT`` is cleared
then. A write to ``STICKY`` clears, at the edge at which it acts, each bit
written with 1 and keeps each bit written with 0. A bit that is set on the
same edge as a write clears it stays set: a new event wins over a clear. Core
reset clears every sticky bit. (``PARITY_STICKY`` at the top differs: there a
clear wins over an error on the same edge.)

A completion that passes the window check and is then cancelled by a disable
counts in both ``ACCEPT_COUNT`` and ``DISABLED_COUNT``. Counters and
``WAIT_STATUS`` follow their events by one cycle.
``SLOT_VALID`` bit ``k`` stands for the slot of sequences ``q`` with
``q mod 8 = k``. Registers of a domain that is not implemented read 0 and
ignore writes.

Revisions
~~~~~~~~~

The low byte of ``ID`` gives the revision. Revision 0x01 differs from 0x02 in
three register points:

* ``ID`` reads 0x524F_4201.
* Each ``PARITY_COUNT[i]`` wraps from 0xFFFF to 0.
* ``STICKY`` bit 4 ``CONFLICT`` reads 0, and a write to it has no effect.

Software tells the two revisions apart by the ``ID`` register. Scan patterns for a
part must come from its own netlists, since the chains and the captured values
differ between layouts.

The parts of revision 0x01 (release 1.2 and earlier) and those of releases 1.3 to
1.6, which read ``ID`` 0x524F_4202, also differ from this specification in these
points, which ``ID`` does not show:

* The egress merge gives a single free entry of the release FIFO to the port's
  first slice whenever that slice has no descriptor parked, so while the FIFO drains
  one descriptor a cycle the second slice can release nothing, against the
  round-robin rule above.
* A ``DUPLICATE``, ``STALE`` or ``UNIMPLEMENTED`` event in the cycle in which a
  write clears the event's own counter sets its sticky bit only if the slice's
  counters are clocked on the next edge for another reason. On an otherwise idle
  slice the bit stays clear.
* An access whose acknowledge from the core has reached the register front end
  when the core reset does is acknowledged after the reset ends, with the data read
  before the reset, later than Resets allows.
* An access cut short by a register reset can reach the core with the requester's
  lines as they stand during the reset in place of its own fields.

The 512-domain derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The 512-domain derivative is revision 0x02 with 128 domains in each slice, so
that every local index 0 to 127 is implemented. It reads the same ``ID``
(0x524F_4202) and differs from the released parts at the ports and registers
in these points alone:

* Completions for local indices 104 to 127 are checked and released like any
  other, and ``UNIMPL_COUNT`` and ``STICKY`` bit 2 ``UNIMPLEMENTED`` never
  count or set.
* ``DOMAIN_CTRL`` 0x068 to 0x07F and bits 8 to 31 of ``DOMAIN_ENABLE[3]`` are
  read and written like those of the lower domains. After reset
  ``DOMAIN_ENABLE[3]`` reads 0xFFFF_FFFF (0x0000_00FF in the released parts).
* ``scan_in`` and ``scan_out`` are 36 bits wide (slice ``k`` on bits ``7k`` to
  ``7k+6``, the top's own chains on bits 28 to 35).

Software tells the derivative from the released parts by ``DOMAIN_ENABLE[3]``
of any slice, read after reset and before any write to it.

Register access and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write acts at one core-clock edge. A write has acted when its
``csr_ack`` is high. A completion checked in a later cycle sees the new
state, and one checked in the same cycle sees the state before it. A completion that has passed the window check and is not yet
written when its domain is disabled is cancelled, as above. A counter that
is cleared in the cycle in which it counts reads 0 afterwards. In a slice, the event
that a counter counts is registered on the edge after it and counted on the next one,
and a write that acts on either of those two edges leaves the counter at 0 (for
``WAIT_CYCLES``, only a write on the second edge). Reads of
counters and of ``DOMAIN_CTRL`` under traffic return a value from one cycle
within the access, with no other guarantee.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 starts a march test (March C-) over all 36
macros at once: the 32 slice banks and the 4 FIFO macros. It ends within
4,000 core cycles, after which ``BIST_CTRL`` reads done, with the fail bits in
``BIST_FAIL_SLICE`` and ``BIST_FAIL_FIFO`` and the duration in
``BIST_CYCLES``. A write of 1 while a march runs is ignored. Done and the fail
bits stay until the next start or a core reset.

From the start until done, every ``cpl<i>_ready`` and ``eg<p>_valid`` is low.
The march destroys the memory contents. When it ends every window, pipeline
and FIFO is empty: slot-valid bits are clear and descriptors that were held
are lost. Enables, expected sequences, counters and sticky bits keep their
values. Software starts the march only with traffic stopped, and restarts
each domain that it uses afterwards.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each is
synchronised by two flip-flops into its own clock domain. The core reset then
passes two more register stages to reach the slices and the top's port logic,
so the core logic is in reset from the 4th ``core_clk`` edge after
``core_rst_n`` falls until the 4th edge after it rises: every ``cpl<i>_ready``
and ``eg<p>_valid`` is low after the 4th edge, and may rise again after the 4th
edge after the reset ends. The register front end is in reset from the 3rd
``reg_clk`` edge after ``reg_rst_n`` falls until the 3rd after it rises, and
``csr_ack`` is low in that time. The core reset is also synchronised into
``reg_clk``, so that a core reset stops new acknowledges early.

Each reset must be held low for at least 40 ns (10 cycles of ``reg_clk``, 36
of ``core_clk``), with its clock running.

==========================  =================================================
Event                       Outcome
==========================  =================================================
core reset                  all windows, pipelines, FIFOs, counters, sticky
                            bits, ``WAIT_STATUS`` (it reads 0) and BIST state
                            are cleared; every domain is enabled with
                            expected sequence 0. No
                            ``cpl<i>_ready`` is high and no ``eg<p>_valid``
                            is high while it lasts.
register reset alone        the register front end returns to idle;
                            ``csr_ack`` stays low while it lasts. Core state
                            is kept. A write that had already crossed to the
                            core clock may still act. A ``csr_req`` that is
                            still high when the reset ends starts a new access.
core reset during access    the access completes after the core reset ends
                            and returns post-reset data, unless its
                            acknowledge was already crossing to ``reg_clk``,
                            in which case it completes with the data read
                            before the reset, up to 12 ``core_clk`` cycles
                            into the reset. That is the only ``csr_ack``
                            while the core domain is in reset. A write
                            acknowledged after the reset acts after it.
both together               as a core reset; no ``csr_ack`` until both end
==========================  =================================================

Scan
----

Every flip-flop is on a scan chain, at most 700 per chain, each chain on one
clock. In shift mode ``scan_en`` and ``test_mode`` are 1 and the clocks run at
up to 100 MHz. The chain map is in doc/scan.rst.
