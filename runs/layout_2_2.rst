Layout of release 2.2
=====================

Release 2.2 is a new layout of all layers for the repaired candidate queue
(run record "Repairs of release 2.2"), with the flow of release 2.1, three
additions to its final stage and a tree builder bound of 0.3 ns. This
record gives the runs that decided the layout.

Floorplan
---------

The exact-lane check adds 24,052 um2 of cells at the floorplan's count. At
52% the core would have needed 331 rows and a die of 2,840 x 1,992 um,
past the specification's die area of 5,592,000 um2. The floorplan now keeps
the outline of the RTL freeze and the rows that fit in it (325 rows, 2,840
x 1,969 um), so the utilization at the floorplan is 52.90%, within the
check's 52 +/- 1%.

Global route overflow
---------------------

The first layout of the repaired RTL (commit 442d726) ended global routing
148 tracks over the adjusted capacity on 126 edges, against 49 in release
2.1, and routed with no violation. The released layout ends 123 tracks over
on 108 edges (Metal2 54, Metal3 7, Metal4 42, Metal5 20), in the same three
places (``doc/figures/global_route_2_2.png``, drawn from the released
layout):

- Metal2 and Metal4 in the 58 um channel between the history SRAM and the
  query SRAMs of pairs 0 and 2, where the wires between the north and south
  halves of the west logic cross the centre row;
- Metal4 in the channel east of the same two query SRAMs, up to the query
  SRAM of pair 1;
- Metal5 over the queue's new query registers, beside the query SRAM of
  pair 1.

Each pair now returns the query of both its lanes to the queue, 96 wires in
place of 48, from query SRAMs whose pins face north (pairs 0 and 1) and
south (pair 2), away from the centre row, and the core holds 0.8 points
more utilization. No flow change was tried against it, and the figure
stays unmet.

Sign-off LVS and the cut spacing
--------------------------------

The first sign-off run of the layout (make signoff on a clone of commit
57f4021) failed LVS with one short, net8904 with net14349. Their Via1 cuts
on pins B and C of ``_43151_`` stood side by side 0.22 um apart, the kit's
minimum (V1.b), and DRC was clean. We cut the GDS down to a window around
the two cells and extracted it with the same extraction, with a label on
each net: the two labels joined in a window of 1.4 x 1.6 um, and with
every layer but Metal2 and Via1 taken out they still joined, and did not
without Via1. On a test layout of two Via1 cuts with their own metal the
extraction joins them at 0.215 and 0.22 um and keeps them apart at 0.225
and 0.23 um, and diagonally at 0.205 x 0.225 um. An extraction of our own
of the final GDS in KLayout, with the metals, vias, poly, contacts and
diffusion, kept the two nets apart.

The final stage now routes again every signal net with a cut less than
0.225 um beside another net's cut, for at most four rounds, and stops with
FLW-0947 if one is left. A first version that took 0.23 um on either axis
also took a pair 0.225 um apart, which the router put back in the same
place four times, and the stage stopped. On the released layout one round
routed net8904 again and left no pair, and LVS passed 26 of 26. On the
released layout the stage found no such pair.

Clock skew
----------

The layout of commit 303567d signed off with a skew of 0.484 ns at slow by
``make check-clock-skew`` (0.276 ns typical, 0.165 ns fast), over the 0.45
ns target of release 2.0. The latest 80 registers, on 15 leaves beside the
query SRAM of pair 1, arrived at up to 3.925 ns against 3.441 ns for the
earliest (pair 0's envelope write data), and their clock paths ran through
chains of drive-1 and drive-2 tree buffers. After the tree the builder had
estimated 0.273 ns; routing around the macros lengthened those leaves.

Before its repairs the final stage now gives drive 4 to every drive-1 and
drive-2 tree buffer on the clock path of a ``clk`` register that arrives
more than 0.42 ns after the earliest. The repairs legalize the changed cells
and route their nets again. On the released layout, with the tree bound of
0.3 ns (below), the stage found no register that late, and the routed skew
at slow is 0.394 ns.

.. list-table::
   :header-rows: 1

   * - layout
     - skew slow / typical / fast
     - setup / hold (sign-off slack)
   * - commit 303567d
     - 0.484 / 0.276 / 0.165 ns
     - +0.872 / +0.043 ns
   * - with the stronger leaves (156 registers late, 66 buffers)
     - 0.385 / 0.227 / 0.151 ns
     - +0.862 / +0.043 ns

Power and the tree bound
------------------------

The build of commit f436ba7 signed off (SIGNOFF PASS, and a ``--release``
run at commit 407bfde), but missed both power targets of release 2.0: the
busy window came to 94.535 mW (-11.8% against release 1.2, target 12%) and
the idle stream to 56.842 mW (-38.5%, target 40%). Against release 2.1 the
clock buffers took 1.3 / 1.0 mW more in the busy / idle window and the logic
0.5 mW more (the record "Power of release 2.2" gives the classes). The
``clk`` tree had 2,795 buffers in 37 levels against 2,627 in 32, with its
registers 0.4 ns later, and the tree builder noted that its bound of 0.25 ns
left no room (CTS-0911, "a limit of about 305 ps leaves room"). The logic
rise lay in the exact-lane checks of six lanes, which took ``write_z`` in
every pass.

Each variant was laid out from synthesis to GDS in a worktree build of its
own and measured with sign-off's slack and power checks and ``make
check-clock-skew``:

.. list-table::
   :header-rows: 1

   * - variant
     - tree
     - setup / hold
     - skew at slow
     - sign-off power
   * - release build of f436ba7
     - 2,795 buffers, 37 levels, 3.28 to 3.55 ns
     - +0.862 / +0.043 ns
     - 0.385 ns
     - 95.084 mW
   * - checks isolated from the pass data while no lane is read
     - 2,743 buffers, 38 levels, 3.25 to 3.54 ns
     - +0.568 / +0.069 ns
     - 0.530 ns
     - 94.267 mW
   * - the same, tree bound 0.3 ns
     - 2,536 buffers, 33 levels, 2.80 to 3.12 ns
     - +0.587 / +0.098 ns
     - 0.396 ns
     - 92.129 mW
   * - the same, setup repaired after routing to a margin of 0.8 ns
     - as above
     - +0.888 / +0.098 ns
     - 0.394 ns
     - 92.133 mW

The worst path of the tree bound variant ran from pair 0's query read
register through a DTW lane's subtractor into ``abs_diff``, with its launch
clock 0.34 ns after its capture clock; the repair after routing had aimed
at 0.05 ns only. The last variant, whose repair changed 519 cells and routed
990 nets again, was taken: the project's script gives 91.593 mW for the busy
window (-14.6%) and 54.445 mW for the idle stream (-41.1%). Its global
routing ended 123 tracks over on 108 edges.

Not checked
-----------

- The overflow was not worked on. The layout was judged by the router's
  counts and the sign-off checks, not by a sweep of settings.
- The local Metal5 straps are laid from the hot bins of the 2.0 layout of
  commit 98cef1e, as in releases 2.0 and 2.1, and were not placed again
  from a map of this layout.
