DRC window draws
================

The sign-off command runs the DRC deck on a draw of windows of at most 10 um a side:
36 of the slice's 128 and 157 of the top's 782. On the layout-6 databases, drc was run
alone on three further draws per level, side by side, each with its own output folder::

  signoff run signoff/rob_slice.toml --only drc --seed N -j 2 --out build/signoff/slice_drc_N   (N = 11, 12, 13)
  signoff run signoff/rob_top.toml --only drc --seed N -j 2 --out build/signoff/top_drc_N       (N = 21, 22, 23)

Every draw ended with 0 judged markers; the markers of the rules that stock blocks break
too (67,981 to 69,874 in the slice's draws, 147,898 to 157,575 in the top's) are not judged by the
command. Together the four draws of each level (the sign-off runs slice-8 and top-6 and the three
further seeds) cover 66 of the slice's 128 windows and 268 of the top's 782. The window
lists below are written by ``scripts/drc_windows.py`` from the window
files of each run. A window is named column.row from the south-west corner, and is placed
by the smallest extent of its layers, so two neighbouring windows can show as one.

Slice (windows 9.92 x 9.92 um)
------------------------------

.. code-block:: text

   slice-8: 36 windows, 0 judged markers; windows (column.row): 2.0 2.3 3.5 4.4 5.6 6.5 7.4 8.4 8.5
         8.6 9.2 9.6 9.7 10.1 10.3 10.4 10.5 10.7 11.1 11.2 11.3 11.4 11.5 11.6 11.6 11.7 12.1 12.1
         12.3 12.4 12.5 13.5 13.7 14.4 14.5 15.4
   seed11: 36 windows, 0 judged markers; windows (column.row): 0.6 2.2 3.5 5.4 5.6 5.7 7.0 7.7 9.0
         9.4 9.5 9.6 9.7 10.1 10.3 10.5 11.1 11.2 11.3 11.4 11.5 11.6 11.6 11.7 12.1 12.3 12.5 12.7
         13.0 13.3 13.4 13.5 13.6 14.2 14.6 15.5
   seed12: 36 windows, 0 judged markers; windows (column.row): 2.2 2.5 3.5 5.5 5.6 5.7 6.0 6.1 6.3
         7.5 8.5 9.4 10.1 10.3 10.4 10.7 11.2 11.3 11.4 11.5 11.6 11.6 12.1 12.1 12.4 12.5 13.2
         13.3 13.5 13.6 13.7 14.2 14.4 14.5 14.7 15.5
   seed13: 36 windows, 0 judged markers; windows (column.row): 2.2 3.5 5.6 6.1 6.3 6.4 6.6 7.4 7.7
         9.4 9.5 9.7 10.1 10.2 10.3 10.3 10.4 10.5 10.7 11.1 11.3 11.4 11.7 12.1 12.2 12.3 12.4
         12.5 12.6 13.2 13.3 13.5 13.7 14.1 14.3 15.4
   together: 66 distinct windows

Top (windows 9.76 x 9.74 um)
----------------------------

.. code-block:: text

   top-6: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 0.17 1.8
         1.9 1.10 1.11 1.12 1.13 2.7 2.9 2.9 2.10 2.10 2.11 2.11 2.12 2.12 2.13 2.21 3.4 3.13 3.14
         4.9 4.9 4.10 4.11 4.12 4.13 4.14 5.8 5.10 5.11 5.17 6.7 6.9 6.10 6.11 6.11 6.12 6.13 6.22
         7.3 7.19 8.8 8.9 8.11 9.5 9.9 11.0 11.6 11.10 11.14 11.14 11.15 13.13 13.17 14.15 15.6
         15.8 15.10 15.11 15.14 15.19 16.5 16.7 16.8 16.9 16.10 16.14 17.0 17.0 17.5 17.6 17.7 17.8
         17.9 17.10 17.11 17.21 18.1 18.8 18.20 19.8 19.10 19.11 19.13 20.5 20.8 20.9 20.10 20.12
         20.13 20.14 21.2 21.10 21.11 21.12 21.13 21.13 22.8 22.9 22.9 22.10 22.11 22.12 22.15 23.1
         23.8 24.10 24.11 24.12 24.13 24.14 25.7 25.8 25.9 25.11 25.12 25.13 25.14 26.13 26.14
         26.18 26.20 27.12 27.13 27.14 28.7 28.10 28.10 28.11 28.12 28.13 28.14 29.6 29.9 30.1 30.9
         30.12 30.12 30.13 30.13 31.0 31.9 31.10 31.10 31.11 31.13 31.21 33.12 33.13 33.14
   seed21: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 1.8 1.9
         1.10 1.11 1.12 2.1 2.8 2.9 2.9 2.10 2.10 2.11 2.11 2.12 2.12 2.13 2.14 2.18 2.20 3.2 3.8
         3.13 3.14 4.9 4.10 4.11 4.12 4.13 5.8 5.9 5.10 6.0 6.11 6.11 6.12 6.13 6.14 6.21 7.4 7.14
         7.20 8.9 8.10 8.12 9.2 9.16 11.8 11.14 11.19 12.0 12.15 12.22 13.8 13.9 14.9 14.14 14.20
         15.8 15.9 15.11 15.14 15.18 16.1 16.4 16.5 16.7 16.8 16.9 16.10 16.21 17.0 17.6 17.7 17.8
         17.9 17.10 18.8 18.9 18.16 19.5 19.8 19.9 19.14 20.8 20.9 20.10 20.11 20.12 20.13 20.14
         20.18 21.8 21.9 21.10 21.11 21.12 21.13 21.13 22.2 22.8 22.9 22.9 22.10 22.11 22.11 22.12
         22.13 22.21 23.2 23.4 24.10 24.11 24.12 24.12 24.13 25.9 25.10 25.12 25.13 25.14 25.17
         26.1 26.13 27.11 27.12 27.13 27.22 28.10 28.10 28.11 28.13 28.14 29.9 30.9 30.12 30.12
         30.12 30.13 30.13 30.21 30.21 31.2 31.9 31.10 31.18 31.20 33.5 33.6 33.10 33.12 33.13
   seed22: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 0.14
         1.8 1.9 1.10 1.11 1.12 1.13 1.14 2.9 2.9 2.10 2.10 2.11 2.11 2.12 2.12 2.13 2.14 2.16 2.17
         2.21 2.22 3.8 3.13 4.7 4.9 4.9 4.10 4.11 4.12 4.13 4.14 5.10 5.19 6.10 6.11 6.11 6.12 6.13
         6.14 6.19 7.13 7.15 7.20 8.9 8.10 8.11 8.12 9.11 11.8 11.13 12.6 12.7 12.9 14.8 14.14 15.8
         15.9 15.10 15.11 15.14 15.21 16.4 16.5 16.6 16.7 16.8 16.9 16.10 16.11 16.13 17.0 17.0
         17.5 17.6 17.7 17.8 17.9 17.10 17.11 17.14 17.21 18.8 18.11 18.16 19.8 19.13 20.8 20.9
         20.10 20.11 21.2 21.3 21.6 21.8 21.9 21.10 21.11 21.12 21.13 21.13 21.15 22.2 22.8 22.9
         22.10 22.11 22.12 22.13 22.14 23.14 24.2 24.10 24.12 24.13 25.9 25.10 25.11 25.11 25.12
         25.13 25.14 26.13 26.14 27.12 27.13 27.14 28.10 28.10 28.11 28.17 29.7 29.9 30.9 30.12
         30.12 30.13 30.13 31.4 31.5 31.6 31.9 31.10 31.10 31.13 31.22 31.22 33.11 33.12 33.13
         33.14
   seed23: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 0.14
         1.7 1.8 1.9 1.10 1.11 1.12 1.13 2.6 2.9 2.9 2.10 2.10 2.11 2.11 2.12 2.12 2.13 2.14 2.16
         3.2 3.13 3.14 3.22 4.9 4.10 4.11 4.12 4.13 5.3 5.5 5.8 5.9 5.10 5.11 5.12 5.17 6.10 6.11
         6.11 6.12 6.14 7.4 7.13 7.19 8.5 8.8 8.9 8.10 8.11 9.22 10.8 10.13 11.2 11.10 11.12 13.3
         13.6 14.8 14.9 14.14 15.2 15.6 15.9 15.10 15.11 15.14 16.4 16.6 16.7 16.9 16.10 17.5 17.6
         17.7 17.8 17.9 17.10 17.12 17.13 18.8 18.9 18.11 19.8 19.9 19.13 19.14 20.8 20.9 20.10
         20.11 20.12 20.13 21.8 21.9 21.10 21.11 21.12 21.13 22.9 22.10 22.11 23.2 23.4 23.5 23.19
         24.6 24.10 24.10 24.11 24.12 24.13 24.13 24.14 24.21 25.9 25.11 25.12 25.13 26.3 26.6
         26.13 26.14 26.17 26.19 27.8 27.10 27.12 27.13 27.14 28.11 28.14 29.10 30.9 30.12 30.12
         30.13 30.13 31.0 31.1 31.4 31.9 31.10 31.11 31.12 32.10 33.11 33.11 33.12 33.13 33.14
   together: 268 distinct windows

Top of layout-7
---------------

Release 1.1 rebuilt the top as layout-7, and its slice databases equal layout-6's. The
top's draw in run release-1.1 (top-7) and two further seeds on the same build, run beside
each other with four cores each, again ended with 0 judged markers (148,579 to 158,768
markers in the rules that stock blocks break too). Together they cover 233 of the 782
windows::

  signoff run signoff/rob_top.toml --only drc --seed N -j 4 --out build/signoff/drc_top_seedN   (N = 21, 22)

.. code-block:: text

   top-7: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 0.14
         0.17 1.8 1.9 1.10 1.11 1.12 1.13 1.14 2.7 2.9 2.9 2.10 2.10 2.11 2.12 2.13 2.14 2.21 3.4
         3.11 3.13 3.13 3.14 4.10 5.11 5.13 5.14 5.17 6.7 6.9 6.10 6.11 6.12 6.13 6.22 7.3 7.8 7.9
         7.10 7.19 9.5 9.9 9.10 10.14 11.0 11.6 11.10 11.15 11.15 13.17 14.15 15.6 15.8 15.10 15.11
         15.14 15.19 16.0 16.6 16.8 16.8 16.9 16.10 16.10 16.14 17.0 17.5 17.5 17.6 17.8 17.8 17.9
         17.10 17.11 17.21 18.1 18.8 18.20 19.8 19.9 19.11 19.13 20.5 20.8 20.9 20.10 20.12 20.13
         20.13 20.14 21.2 21.9 21.10 21.11 21.13 21.14 22.7 22.9 22.9 22.10 22.11 22.12 22.15 23.1
         23.8 24.10 24.12 24.13 24.13 24.14 25.7 25.8 25.9 25.11 25.12 25.13 25.14 26.12 26.12 26.14
         26.18 26.20 27.12 27.14 27.14 28.7 28.9 28.10 28.11 28.12 28.13 29.6 29.9 29.10 29.14 30.1
         30.8 30.10 30.11 30.12 30.13 30.14 31.0 31.9 31.10 31.11 31.21 33.12 33.13 33.14
   seed21: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13
         0.14 1.8 1.9 1.10 1.11 1.12 1.13 1.14 2.1 2.9 2.9 2.10 2.10 2.11 2.12 2.13 2.14 2.18 2.20
         3.2 3.8 3.8 3.11 3.13 3.13 3.14 5.11 5.13 5.14 6.0 6.11 6.13 6.14 6.21 7.4 7.8 7.10 7.11
         7.20 8.12 8.13 9.2 9.16 10.14 10.18 11.7 11.19 12.0 12.15 12.22 13.8 13.9 14.8 14.9 14.14
         14.20 15.8 15.9 15.11 15.14 15.18 16.0 16.1 16.4 16.8 16.8 16.9 16.10 16.10 16.13 16.21 17.5
         17.6 17.8 17.8 17.9 17.10 18.8 18.16 19.5 19.8 20.8 20.9 20.10 20.11 20.12 20.13 20.13 20.14
         20.18 21.7 21.9 21.10 21.11 21.13 21.14 22.2 22.9 22.9 22.10 22.11 22.11 22.12 22.13 22.15
         22.21 23.2 23.4 23.13 24.10 24.11 24.12 24.13 24.13 24.14 25.9 25.10 25.12 25.13 25.14 25.17
         26.1 26.12 26.12 27.11 27.12 27.22 28.9 28.10 28.11 28.12 28.13 29.9 29.10 30.8 30.11 30.12
         30.12 30.13 30.14 30.21 30.21 31.2 31.10 31.18 31.20 33.5 33.6 33.10 33.12 33.13
   seed22: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13
         0.14 1.8 1.9 1.10 1.11 1.12 1.13 1.14 2.9 2.9 2.10 2.10 2.11 2.12 2.13 2.14 2.16 2.17 2.21
         2.22 3.8 3.11 3.13 3.13 3.14 4.7 5.12 5.14 5.19 6.8 6.10 6.11 6.12 6.13 6.14 6.19 7.8 7.9
         7.10 7.12 7.13 7.15 7.20 8.10 8.12 9.10 9.11 11.7 11.13 12.6 12.7 12.9 13.10 14.8 14.14 15.8
         15.9 15.10 15.11 15.14 15.21 16.0 16.4 16.6 16.8 16.8 16.9 16.10 16.10 16.13 17.0 17.5 17.5
         17.6 17.8 17.8 17.9 17.10 17.11 17.14 17.21 18.8 18.11 18.16 20.8 20.9 20.10 20.11 20.12
         20.13 20.13 20.14 21.2 21.3 21.6 21.7 21.9 21.10 21.11 21.13 21.14 21.15 22.2 22.7 22.9
         22.10 22.11 22.12 22.13 22.15 24.2 24.10 24.13 24.14 24.14 25.9 25.10 25.11 25.11 25.12
         25.13 25.14 26.12 26.12 26.14 27.12 27.14 28.9 28.10 28.11 28.17 29.7 29.9 29.10 30.8 30.10
         30.11 30.12 30.13 30.13 30.14 31.4 31.5 31.6 31.10 31.22 31.22 33.11 33.12 33.13 33.14
   together: 233 distinct windows

Layout-8
--------

Release 1.2 rebuilt both levels as layout-8, with spare cells. The draws of run release-1.2
(slice-10 and top-8) and one further seed per level on the same build ended with 0 judged
markers (67,877 and 69,520 markers in the slice's draws and 153,938 and 157,457 in the
top's, in the rules that stock blocks break too). Together they cover 51 of the slice's 128
windows and 199 of the top's 782::

  signoff run signoff/rob_slice.toml --only drc --seed 11 -j 2 --out build/signoff/slice_drc_11
  signoff run signoff/rob_top.toml --only drc --seed 21 -j 3 --out build/signoff/top_drc_21

.. code-block:: text

   slice-10: 36 windows, 0 judged markers; windows (column.row): 2.0 2.4 3.5 4.4 5.6 6.5 7.4 8.5
         8.5 8.6 9.2 9.6 9.7 10.1 10.3 10.4 10.5 10.7 11.1 11.2 11.3 11.4 11.5 11.6 11.6 11.7
         12.1 12.1 12.3 12.4 12.5 13.5 13.7 14.4 14.5 15.4
   seed11: 36 windows, 0 judged markers; windows (column.row): 0.6 2.2 3.5 5.4 5.6 6.7 7.0 7.7
         9.0 9.3 9.4 9.5 9.6 9.7 10.1 10.3 10.5 11.1 11.2 11.3 11.4 11.5 11.6 11.6 11.7 12.1
         12.3 12.7 13.0 13.3 13.4 13.5 13.6 14.2 14.6 15.5
   together: 51 distinct windows

.. code-block:: text

   top-8: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 0.17
         1.8 1.9 1.10 1.11 1.12 1.14 1.14 2.7 2.9 2.10 2.10 2.11 2.11 2.12 2.12 2.13 2.14 2.21
         3.4 3.9 3.13 3.14 4.10 4.12 4.13 4.13 5.8 5.11 5.17 6.7 6.9 6.10 6.11 6.12 6.22 7.3 7.8
         7.9 7.10 7.12 7.13 7.19 8.8 9.9 9.10 10.14 11.0 11.6 11.10 11.15 11.15 13.13 13.17 14.6
         14.16 15.8 15.10 15.11 15.14 15.19 16.0 16.5 16.6 16.7 16.8 16.9 16.10 16.14 16.16 17.0
         17.5 17.6 17.7 17.8 17.9 17.10 17.11 17.11 17.21 18.1 18.20 19.8 19.8 19.10 19.11 19.13
         20.5 20.8 20.9 20.10 20.12 20.12 20.13 20.14 21.1 21.9 21.10 21.12 21.13 21.14 22.8
         22.9 22.9 22.10 22.11 22.12 22.13 22.15 23.1 23.14 24.13 24.13 24.14 25.7 25.8 25.9
         25.11 25.12 25.12 25.13 25.14 26.13 26.14 26.20 27.12 27.13 27.14 28.7 28.9 28.10 28.11
         28.12 28.13 28.14 29.6 29.9 30.1 30.9 30.10 30.10 30.11 30.12 31.0 31.11 31.13 31.14
         31.21 33.12 33.13 33.14
   seed21: 157 windows, 0 judged markers; windows (column.row): 0.8 0.9 0.10 0.11 0.12 0.13 0.13
         1.8 1.9 1.10 1.11 1.12 1.14 1.14 2.1 2.8 2.9 2.10 2.10 2.11 2.11 2.12 2.12 2.13 2.14
         2.18 2.20 3.2 3.8 3.9 3.13 3.14 4.12 4.13 5.8 5.10 5.11 6.0 6.11 6.11 6.14 6.21 7.4 7.8
         7.10 7.12 7.13 7.15 7.20 8.12 9.2 9.16 10.14 11.8 11.19 12.0 12.14 12.22 13.8 13.9 14.9
         14.14 14.20 15.8 15.11 15.14 15.18 16.0 16.1 16.4 16.5 16.7 16.8 16.9 16.10 16.21 17.4
         17.6 17.7 17.8 17.9 17.10 17.11 18.16 19.5 19.8 19.8 19.14 20.8 20.9 20.10 20.12 20.12
         20.12 20.13 20.14 20.18 21.9 21.10 21.12 21.13 21.14 22.2 22.7 22.8 22.9 22.9 22.10
         22.11 22.11 22.12 22.13 22.21 23.2 23.13 24.4 24.10 24.11 24.13 24.13 24.14 25.9 25.10
         25.12 25.12 25.13 25.14 25.17 26.1 26.13 27.10 27.12 27.13 27.22 28.9 28.10 28.11 28.12
         28.13 29.9 30.9 30.10 30.11 30.12 30.12 30.21 30.21 31.2 31.13 31.14 31.18 31.20 33.5
         33.6 33.10 33.12 33.13
   together: 199 distinct windows
