Memory BIST
===========

The memory BIST tests all 36 macros at once: the 8 banks of each slice
(``fakeram7_128x64``, 128 words) and the two macros of each release FIFO
(``fakeram_256x64``, 256 words). The controller ``u_bist_ctrl`` in the top
starts one march engine in each slice (``u_march``) and one for the four FIFO
macros (``u_fifo_march``), and collects their done and fail signals. Starts,
dones and fails cross the die as registered levels of a four-phase handshake,
so they tolerate any delay. Every engine runs at ``core_clk``.

An engine drives the macro input flip-flops through the BIST multiplexers on
their D side, and each bank or FIFO compares the read data after its capture
register with the value that the engine expects. A macro fails when any read
word differs in any bit.

March
-----

The engines run March C- with solid data backgrounds (all 64 bits 0 or all
1). Each access takes one cycle.

=======  =========  ===========
Element  Order      Accesses
=======  =========  ===========
M0       up         write 0
M1       up         read 0, write 1
M2       up         read 1, write 0
M3       down       read 0, write 1
M4       down       read 1, write 0
M5       up         read 0
=======  =========  ===========

That is 10 accesses per word, 1,280 cycles for a bank and 2,560 for a FIFO
macro. The FIFO engine sets the time of the whole test.

Registers
---------

The registers are in the top's space (``csr_addr[15:12]`` = 0).

=======  ===================  ======  ================================================
Address  Name                 Access  Bits
=======  ===================  ======  ================================================
0x001    ``BIST_CTRL``        RW      bit 0 written as 1 starts the march. Reads
                                      bit 0 busy, bit 1 done and bit 2 fail
0x002    ``BIST_FAIL_SLICE``  R       bit ``8s + b``: bank ``b`` of slice ``s`` failed
0x003    ``BIST_FAIL_FIFO``   R       bit ``2p + k``: macro ``k`` of FIFO ``p`` failed
0x004    ``BIST_CYCLES``      R       core cycles of the last march, start to done
=======  ===================  ======  ================================================

The fail bit of ``BIST_CTRL`` is the OR of all fail bits. Done and the fail
bits stay until the next start or a core reset. A core reset clears every
BIST register.

Fail bit map
------------

=========================  =====  ============================================
Bits                       Unit   Macro (``b`` = bit - 8s, ``k`` = bit - 2p)
=========================  =====  ============================================
``BIST_FAIL_SLICE`` 7:0    s = 0  ``u_slice0.g_bank[b].u_bank.u_sram.u_macro``
``BIST_FAIL_SLICE`` 15:8   s = 1  ``u_slice1.g_bank[b].u_bank.u_sram.u_macro``
``BIST_FAIL_SLICE`` 23:16  s = 2  ``u_slice2.g_bank[b].u_bank.u_sram.u_macro``
``BIST_FAIL_SLICE`` 31:24  s = 3  ``u_slice3.g_bank[b].u_bank.u_sram.u_macro``
``BIST_FAIL_FIFO`` 1:0     p = 0  ``u_fifo0.u_sram<k>.u_macro`` (port ``eg0``)
``BIST_FAIL_FIFO`` 3:2     p = 1  ``u_fifo1.u_sram<k>.u_macro`` (port ``eg1``)
=========================  =====  ============================================

For example, bit 13 of ``BIST_FAIL_SLICE`` names
``u_slice1.g_bank[5].u_bank.u_sram.u_macro``, and bit 3 of
``BIST_FAIL_FIFO`` names ``u_fifo1.u_sram1.u_macro``.

Running the test
----------------

Software stops traffic at the cluster ports, then writes 1 to ``BIST_CTRL``.
It polls ``BIST_CTRL`` until bit 1 (done) reads 1, and reads the fail
registers when bit 2 is set. A write of 1 while the march runs is ignored.

From the start until done every ``cpl<i>_ready`` and ``eg<p>_valid`` is low.
The march destroys the memory contents. When it ends every window, pipeline
and FIFO is empty, and descriptors that were held are lost. Domain enables
and expected sequences keep their values, so software restarts each domain
that it uses as the interface specification (Disable, enable and restart)
describes.

The march must end within 4,000 core cycles.

=====================================  ========  =====================================
Measurement                            Cycles    Span
=====================================  ========  =====================================
``BIST_CYCLES`` in the top bench       2,572     register start to done
slice march in the slice bench         1,292     ``mb_start`` rise to ``mb_done`` rise
=====================================  ========  =====================================

Both figures were printed by the RTL testbenches (tb/rob_top_tb.sv and
tb/rob_slice_tb.sv), which also run the march with a stuck macro and check
that its bit, and only its bit, is set. The 12 cycles above the march itself
are the handshakes and the read return of the engines.
