Runs
====

Each row is one run of the flow at full size at the SS corner, with
5 % OCV and 33 ps of setup uncertainty, ideal clocks and estimated parasitics. Area and
cells count standard cells without taps and macros. Routing and DRC have not been run, so
overflow and DRC counts are empty.

=========  =========  =========  ========  ========  =========  ========  =====  ===========  ======
Run        Level      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Cells
=========  =========  =========  ========  ========  =========  ========  =====  ===========  ======
synth-1    rob_slice  synthesis  1         0         n/a        n/a       n/a    3,441        26,687
synth-1    rob_top    synthesis  2         0         n/a        n/a       n/a    2,895        19,026
place-1    rob_slice  placement  54.4      0         23.1       n/a       n/a    3,899        28,315
place-1    rob_top    placement  66.3      0         15.6       n/a       n/a    3,760        24,378
synth-2    rob_slice  synthesis  3         0         n/a        n/a       n/a    3,008        23,029
synth-2    rob_top    synthesis  1         0         n/a        n/a       n/a    2,895        19,058
place-2    rob_slice  placement  90.9      0         16.7       n/a       n/a    3,433        24,621
place-2    rob_top    placement  51.0      0         16.4       n/a       n/a    3,834        24,937
=========  =========  =========  ========  ========  =========  ========  =====  ===========  ======

The synthesis slack is the synthesis tool's own estimate of the layout. The top's figures
at synthesis leave out the four slice instances and the four FIFO macros. Run 1 has ``DOMAINS`` at 128 and run 2 at 104, with other RTL changes between them. The records
are `synthesis`_ and `placement`_.

.. _synthesis: synthesis.rst
.. _placement: placement.rst
