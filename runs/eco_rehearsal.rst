Metal-only change rehearsal
===========================

One metal-only change was rehearsed on each level of the release-1.2 layouts (layout-8, run
release-1.2), to try the stage of doc/eco.rst and its sign-off configurations. Both levels
of the release build were copied to a scratch build folder, and every run below read and
wrote only that copy. The rehearsal is not released, and the release stays as built. The
rehearsal's change files and patches (``eco/rob_slice.eco``, ``eco/rob_top.eco``,
``eco/rob_slice.patch``, ``eco/rob_top.patch``) are those of commit 95dd875. The files of
those names now hold the change of revision 0x02 (runs/eco_change.rst). The commands, with ``BUILD`` set to the
copy and ``THREADS=4``, were::

  make eco-rtl eco-synth-slice eco-metal-slice eco-gds-slice eco-views-slice
  make eco-synth-top eco-metal-top eco-gds-top eco-scan-shift
  signoff run signoff/rob_slice_eco.toml --only frozen,routing,antenna,drc,lvs,timing -j 4 --out OUT
  signoff run signoff/rob_top_eco.toml --only frozen,routing,antenna,drc,lvs,timing -j 4 --out OUT
  signoff run signoff/rob_<level>_eco.toml --only equiv -j 2 --out OUT

Each sign-off run had an output folder of its own. The slack before the change is that of
the release's own sign-off in run release-1.2.

Changes
-------

=========  ==========================================  ==========================================
Level      Function                                    Spares used
=========  ==========================================  ==========================================
rob_slice  the wait sticky bit is set only by a wait   c18 (10 and 6 um from the registers):
           that lasts two cycles: ``wait_seen_last     ``inv0`` (``wait_seen``), ``flop0``
           <= wait_seen``, ``sticky_set[3] =           (``wait_seen_last``), ``ao21``
           wait_seen & wait_seen_last``                (``~sticky_set[3]``, ``A1`` and ``A2``
                                                       joined)
rob_top    ID revision 0x01 to 0x02                    c49 (14 and 11 um from the ties):
                                                       ``tielo`` for bit 0, ``tiehi`` for bit 1
rob_top    a start written during a march is held      c47 (20 and 24 um from the registers):
           and starts the next march:                  ``inv0`` (``bist_busy``), ``nand0`` and
           ``start_pending``, ``bist_start =           ``inv1`` (the request and its
           ~bist_busy & (start_march |                 complement), ``nor0`` and ``flop0``
           start_pending)``                            (``start_pending``), ``ao21``
                                                       (``~bist_start``)
=========  ==========================================  ==========================================

In the slice, the only reader of ``~wait_seen`` in the sticky bit's next state is the
``AO331`` ahead of ``u_regs.sticky[3]``, on pins ``A1`` and ``B1``, which move to
``~sticky_set[3]`` with ``move ... cone:u_regs.sticky[3]/D``. At the top the ``AO21`` spare
drives the net that ``u_top_regs.start_march/QN`` drove, so that its four readers and their
wires stay, and the register moves to a new net for the spares and for its scan successor,
``u_top_regs.parity_clear[3]``, whose scan input sat behind the repair buffer on the old
net. Revision bit 1 is read by two pins of one gate, and both move with the kept tie's net.

Stage
-----

==============================  ========================================  ========================================
Figure                          rob_slice                                 rob_top
==============================  ========================================  ========================================
new nets                        2                                         7
nets routed again whole         2 (the cluster's tie net, the spare       2 (``running/QN``, the spare flop's
                                flop's ``QN``)                            ``QN``)
nets cut back and kept          1 (``wait_seen/QN``)                      3 (the old start net, the repair
                                                                          buffer's output, the cluster's tie net)
nets left without wire          0                                         2 (the two kept ties, without loads)
held as fixed shapes            26,229                                    26,726
router markers                  0                                         0
edit, route, splice             0.6, 3.5, 4.4 s                           0.5, 4.1, 4.3 s
frozen: cells added, removed,   0, 0, 0, 0                                2, 0, 0, 0 (see below)
resized, moved
frozen: nets rerouted           5                                         14
==============================  ========================================  ========================================

The stage takes under 10 s a level on a loaded machine, and the GDS merge about 5 s for the
slice and 11 s for the top. The frozen check counts two cells added at the top while
``placement`` and ``base_layers`` find no change; they are taken to be the two spare ties,
which had no connection in the release's layout, and the figure is not judged. The slack that the stage reports on its own extraction did not
move (slice 21.2 ps setup and 16.2 ps hold, top 48.0 and 15.2 ps, at the slow corner).

Sign-off
--------

=============  ===========================================  ===========================================
Check          rob_slice                                    rob_top
=============  ===========================================  ===========================================
frozen         PASS, 13 of 13 (V3 to M6 held)               PASS, 19 of 19 (V3 to M9 held)
routing        PASS, 6 of 6                                 PASS, 6 of 6
antenna        N/A, the kit has no antenna rules            N/A, the kit has no antenna rules
drc            PASS, 0 violations                           PASS, 0 violations
lvs            PASS, 7 of 7                                 PASS, 7 of 7
timing group   PASS (parasitics, electrical, slack,         PASS (the same checks)
               corners, clocks, sdc, constrained,
               exceptions)
equiv          PASS, 6 of 6, against the patched RTL's      PASS, 6 of 6, against the patched RTL's
               synthesis                                    synthesis
run time       12 min 26 s                                  28 min 42 s
=============  ===========================================  ===========================================

Every chain of both changed netlists shifted through (``make eco-scan-shift``, SCANSHIFT PASS
at both levels).

Slack
-----

Worst slack in ps at each level, before (the release's sign-off) and after the change.
``bist`` reads as ``func`` at every corner.

=========  ======  ======  ============  ============  ===========  ===========
Level      Mode    Corner  Setup before  Setup after   Hold before  Hold after
=========  ======  ======  ============  ============  ===========  ===========
rob_slice  func    SS      34.0          34.0          32.5         32.5
rob_slice  func    FF      298.3         298.3         15.6         15.6
rob_slice  shift   SS      5,453.7       5,453.7       32.5         32.5
rob_slice  shift   FF      5,687.3       5,687.3       15.6         15.6
rob_top    func    SS      51.2          51.5          36.1         36.1
rob_top    func    FF      186.1         186.1         14.3         14.3
rob_top    shift   SS      908.1         908.1         36.1         36.1
rob_top    shift   FF      1,014.3       1,014.3       14.3         14.3
=========  ======  ======  ============  ============  ===========  ===========

The changed paths lie inside those figures; their own slack was not read separately on
this layout.

What the rehearsal found
------------------------

The stage and its change files were first written on a development build (trial-h of
``runs/spares.rst``) and rehearsed there, with every check above passing in the end. Three
faults came out, two on that build and one on the release's:

* Equivalence failed on ``u_top_regs.response[1]``: tie repair at placement had given one of
  the two gate pins that read revision bit 1 a tie of its own, which the change of the kept
  tie missed. The top's floorplan now holds the revision ties and their nets, and on the
  release layout both pins move with the kept tie.
* On the release layout the change file written for the development build put a scan input
  back on the wrong register (``egress_counter[1].count[0]``, the successor on that build),
  which broke chain 27. Equivalence compares the functional mode only and passed; the scan
  shift of the changed netlists failed, as it must, and is now part of the stage::

    FAIL netlist: scan_in[27]: chain broken after u_top_regs.egress_counter[1].count[1]$_DFF_P_
    FAIL netlist: 439 of 21092 flip-flops are on no chain

* The frozen check failed on V3 and M4 at the top: the stage had cut back the old start net,
  which lost every load, through two M3-to-M4 vias. The stage now stops one piece short of a
  held layer, and the change re-drives that net instead of emptying it.

The benches ran on the patched copy (``build/eco/rtl`` and ``build/eco/tb``) on the
development build's rehearsal, with the plusargs of ``designs/rob_slice.json`` and
``design.json``: all 8 slice runs, all 12 top runs and the three runs of
``rob_top_march_twice_tb`` passed, and the patched top bench failed on the unpatched RTL,
as it must. The patches did not change since. A copy of the slice's change configuration
with M1 to M3 and V1, V2 held as well failed ``frozen`` on those layers, with the new pin
vias of the changed nets, so the held set cannot start below V3.

Not done
--------

The benches did not run on the changed netlists; equivalence with the synthesis of the
patched RTL and the scan shift are the evidence that the layouts implement the change. The
``rtl``, ``bench`` and ``gatesim`` checks of the change configurations read the unpatched
design files and were not run. No whole sign-off run was made of either change.
``make check-spares`` fails on a changed layout, since its used spares are loaded; it
judges released layouts only.
