Slice size and DOMAINS
======================

The plan sets ``DOMAINS`` after the first synthesis to the value whose cell
count comes nearest 23,000 per slice. The first synthesis of the slice ran at
128 domains with the flow's synthesis script (registers kept, SS libraries,
1.111 ns). The same script was then run on copies of the slice RTL with the
default changed, at three thread settings each of 3.

=======  ======  =============  ==========================================
DOMAINS  Cells   Area (um2)     Run
=======  ======  =============  ==========================================
128      26,695  6,192.8        flow synthesis, build/rob_slice/synth
108      23,700  5,830.7        copy of the RTL, DOMAINS = 108
104      23,037  5,760.1        copy of the RTL, DOMAINS = 104
100      22,489  5,692.9        copy of the RTL, DOMAINS = 100
=======  ======  =============  ==========================================

Each domain costs about 150 cells (its enable, expected sequence, 8
slot-valid bits and head bit with their update logic, and one input of the
picker). ``DOMAINS`` is now 104, the default in ``rob_slice``. Local indices
104 to 127 are not implemented: completions for them are discarded and
counted, and their registers read 0. The engine then holds 416 of the 512
domains. Throughput does not depend on the number of domains.

The timing figures of these syntheses are not used. Placement of the slice at
128 domains met 1.111 ns (runs/placement.rst), and the slice is placed again
at 104.
