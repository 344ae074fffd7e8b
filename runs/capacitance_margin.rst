Capacitance margin for the metal fill
=====================================

The metal fill is added to the GDS alone (``flow/fill.py``), after the
database is written, so sign-off's extraction and the hand-off SPEF leave
out its coupling. The fill keeps 0.45 um from the metal of its own layer
and fills each 100 um tile to at most 40%, so it adds capacitance mostly
to the wires beside and between it. Its coupling was not extracted. To
bound what it can cost, ``make capacitance-margin`` times the flat design
from the hand-off netlist, SDC and SPEF with every ground and coupling
capacitance of the SPEF multiplied by 1, 1.1 and 1.2
(``scripts/spef_scale.py``), under sign-off's timer settings (on-chip
variation, clock reconvergence pessimism removal, recovery and removal,
gated clock checks). Resistance is left as it is.

Release 2.4
-----------

On the release build of release 2.4 (clean clone of commit cd0f519, hand-off
views of that build at commit baabe85)::

    capacitance margin: func at slow_1p08V_125C, capacitance times 1, setup WNS 0.845 ns, hold WNS 0.144 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.1, setup WNS 0.626 ns, hold WNS 0.170 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.2, setup WNS 0.408 ns, hold WNS 0.195 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1, setup WNS 1.889 ns, hold WNS 0.144 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.1, setup WNS 1.834 ns, hold WNS 0.170 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.2, setup WNS 1.771 ns, hold WNS 0.195 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1, setup WNS 3.393 ns, hold WNS 0.022 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.1, setup WNS 3.371 ns, hold WNS 0.029 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.2, setup WNS 3.349 ns, hold WNS 0.036 ns, 968 drivers unannotated

With every capacitance a tenth higher, setup at slow in ``func`` falls to
+0.626 ns, under the +0.75 ns target of release 2.0, and a fifth higher to
+0.408 ns; ``shift`` keeps +1.834 and +1.771 ns. The first step costs as
much as in release 2.3 and the second less, so the fill's coupling, which
was not extracted, can still take the ``func`` setup under the target,
though not under zero at these scales. Hold at fast gains, as before.

Release 2.3
-----------

On the release build of release 2.3 (clean clone of commit 28e47a7, hand-off
views of that build at commit ed05a1a)::

    capacitance margin: func at slow_1p08V_125C, capacitance times 1, setup WNS 0.908 ns, hold WNS 0.275 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.1, setup WNS 0.631 ns, hold WNS 0.301 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.2, setup WNS 0.270 ns, hold WNS 0.320 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1, setup WNS 1.321 ns, hold WNS 0.275 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.1, setup WNS 1.239 ns, hold WNS 0.282 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.2, setup WNS 1.156 ns, hold WNS 0.257 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1, setup WNS 3.423 ns, hold WNS 0.060 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.1, setup WNS 3.402 ns, hold WNS 0.093 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.2, setup WNS 3.380 ns, hold WNS 0.108 ns, 968 drivers unannotated

With every capacitance a tenth higher, setup at slow in ``func`` falls to
+0.631 ns, under the +0.75 ns target of release 2.0, and a fifth higher to
+0.270 ns; ``shift`` keeps +1.239 and +1.156 ns. That is within 0.02 ns of
release 2.2, so the fill's coupling, which was not extracted, can still take
the ``func`` setup under the target, though not under zero at these scales.
Hold at fast gains, as before.

Release 2.2
-----------

On the release build of release 2.2 (clean clone of commit d469db3, hand-off
views of that build)::

    capacitance margin: func at slow_1p08V_125C, capacitance times 1, setup WNS 0.886 ns, hold WNS 0.245 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.1, setup WNS 0.652 ns, hold WNS 0.263 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.2, setup WNS 0.282 ns, hold WNS 0.269 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1, setup WNS 1.337 ns, hold WNS 0.245 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.1, setup WNS 1.242 ns, hold WNS 0.263 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.2, setup WNS 1.146 ns, hold WNS 0.226 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1, setup WNS 3.393 ns, hold WNS 0.098 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.1, setup WNS 3.372 ns, hold WNS 0.104 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.2, setup WNS 3.351 ns, hold WNS 0.109 ns, 968 drivers unannotated

With every capacitance a tenth higher, setup at slow in ``func`` falls to
+0.652 ns, under the +0.75 ns target of release 2.0, and a fifth higher to
+0.282 ns; ``shift`` keeps +1.242 and +1.146 ns. The layout of release 2.2
is more sensitive to capacitance than that of release 2.1 (+0.992 and
+0.886 ns), so the fill's coupling, which was not extracted, can take its
``func`` setup under the target, though not under zero at these scales.
Hold at fast gains, as before.

Release 2.1
-----------

On the release build of release 2.1 (clean clone of commit b44c98a, hand-off
views of that build)::

    capacitance margin: func at slow_1p08V_125C, capacitance times 1, setup WNS 1.021 ns, hold WNS 0.219 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.1, setup WNS 0.992 ns, hold WNS 0.227 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.2, setup WNS 0.886 ns, hold WNS 0.237 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1, setup WNS 1.632 ns, hold WNS 0.219 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.1, setup WNS 1.557 ns, hold WNS 0.227 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.2, setup WNS 1.483 ns, hold WNS 0.236 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1, setup WNS 3.385 ns, hold WNS 0.074 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.1, setup WNS 3.359 ns, hold WNS 0.085 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.2, setup WNS 3.332 ns, hold WNS 0.084 ns, 968 drivers unannotated

With every capacitance a fifth higher, setup at slow is +0.886 ns in
``func`` and +1.483 ns in ``shift``, which still meets the targets of
release 2.0 (+0.75 and +1.0 ns), and hold at fast gains. The sections below
give the method and the run of release 2.0.

Run of release 2.0
------------------

On the fourth build of release 2.0 (clean clone of commit f56c1f4, the
routed DEF of every 2.0 build), with the clone checked out at the commit
that runs the script in the layout tool's timer, its hand-off views in
place, in 3 minutes::

    capacitance margin: func at slow_1p08V_125C, capacitance times 1, setup WNS 1.113 ns, hold WNS 0.238 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.1, setup WNS 1.050 ns, hold WNS 0.255 ns, 968 drivers unannotated
    capacitance margin: func at slow_1p08V_125C, capacitance times 1.2, setup WNS 0.894 ns, hold WNS 0.273 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1, setup WNS 1.488 ns, hold WNS 0.238 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.1, setup WNS 1.456 ns, hold WNS 0.255 ns, 968 drivers unannotated
    capacitance margin: shift at slow_1p08V_125C, capacitance times 1.2, setup WNS 1.384 ns, hold WNS 0.237 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1, setup WNS 3.386 ns, hold WNS 0.078 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.1, setup WNS 3.370 ns, hold WNS 0.095 ns, 968 drivers unannotated
    capacitance margin: func at fast_1p32V_m40C, capacitance times 1.2, setup WNS 3.354 ns, hold WNS 0.100 ns, 968 drivers unannotated

With the factor 1 the layout tool's timer reads within 0.006 ns of
sign-off's setup at slow (+1.113 against +1.119 ns in ``func``, +1.488
against +1.489 ns in ``shift``), within 0.021 ns at fast (+3.386 against
+3.407 ns), and sign-off's hold (+0.238 and +0.078 ns). The same script in
OpenSTA (``make capacitance-margin`` as of commit f3bbd24, run first) gave
sign-off's figures to the picosecond at the factor 1, and at 1.1 and 1.2
the same setup at slow and hold within 0.002 ns; setup at fast read 0.020
ns more in OpenSTA at every factor. The 968 drivers
without parasitics are the pad ring's and the spare cells' open outputs,
the same at every factor.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - extracted
     - capacitance +10%
     - capacitance +20%
     - target of release 2.0
   * - setup at slow, ``func`` and ``mbist``
     - +1.113 ns
     - +1.050 ns
     - +0.894 ns
     - at least +0.75 ns
   * - setup at slow, ``shift``
     - +1.488 ns
     - +1.456 ns
     - +1.384 ns
     - at least +1.0 ns
   * - hold at fast, ``func``
     - +0.078 ns
     - +0.095 ns
     - +0.100 ns
     - met (0)

With every capacitance a fifth higher, more than the fill can add to most
nets, setup at slow still meets the targets of release 2.0 in every mode,
and hold at fast gains. This is a bound by scaling, not an extraction of
the fill: a net that runs between fill on both sides at the 0.45 um
spacing can gain more than a fifth, and no such net was sought. ``mbist``,
whose worst setup and hold equal ``func``'s in sign-off at every corner,
was not timed here, nor was the typical corner.

``make test-spef-scale-fails`` (in ``make ci``) scales a small hand-written
SPEF (``tests/cases/spef_small.spef``) and checks the totals, the coupling
and the untouched resistance, and fails on a copy with an unreadable
capacitance.
