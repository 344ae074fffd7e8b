Gate-level runs from every start
================================

The self-test run ``mbist_fault`` failed on the final netlist of release 2.0
from sign-off's first random start. Our traces showed the self-test stages
raising the SRAMs' ``A_BIST_EN`` at time 0 in sign-off's netlist model,
before the reset had acted, and the bench's SRAM models counting that rise
as a self-test. We changed the bench so that a self-test counts only from the
chip's first reset, and ran each half of the change alone before keeping
both (verification notes, section Gate-level simulation).

Runs
----

The 2.0 netlists are those of the clean build of commit f56c1f4 (routed DEF
SHA-256 ``95183642...81b4bb2``), the 1.2 netlists those of the release 1.2
build of commit 89c26a9 at the level ``atrato-eco1``. Each variant is a clone
of commit bdad6af with the bench files of the variant, and ran::

    signoff run signoff/atrato.toml --only gatesim -j 4 --out OUT
    python3 scripts/gatesim_starts.py OUT/gatesim/final STARTS --jobs 6

The second command runs sign-off's own repeat file of each run (the ``.cmd``
beside its log) again with ``+verilator+seed+N`` for N from 1 to 40 and
with all ones, and judges each log as sign-off does, by its last bench line.
For release 1.2 the bench and case files of the variant "both" were put in
a clone of commit 89c26a9 and its ECO sources, and
``signoff/atrato_eco1.toml`` ran.

Results
-------

.. list-table:: ``mbist_fault`` on the final netlist of release 2.0
   :header-rows: 1

   * - bench
     - gatesim (3 random starts and all ones, both netlists)
     - 41 starts, final netlist
   * - as locked (commit bdad6af)
     - 23 of 24, fails from seed 1
     - 35 of 41, fails from seeds 1, 9, 18, 24, 30 and 40
   * - ``rst_n`` low from time 0 alone
     - 23 of 24, fails from seed 1
     - 35 of 41, the same six seeds
   * - SRAM models that ignore time 0 alone
     - 24 of 24
     - 41 of 41
   * - both (commit 0723baf)
     - 24 of 24
     - 41 of 41

Every failure reads the same line, with other failure bits from start to
start::

    BENCH FAIL bist_fail of self-test 3, stuck bits in 0x055 and 5: read 0x62, expected 0x75 (at 157106.2 ns, clk cycle 20947)

With the bench of commit 0723baf, all twelve runs from all 41 starts:

.. list-table::
   :header-rows: 1

   * - netlist
     - gatesim
     - runs passed
   * - synthesized, release 2.0
     - 12 of 12
     - 492 of 492
   * - final, release 2.0
     - 12 of 12
     - 492 of 492
   * - synthesized and final, release 1.2
     - 24 of 24
     - 492 of 492 on the final netlist

The bench's runs on the RTL (``signoff run ... --only bench``) passed 12 of
12 on release 2.0 and on the patched RTL of release 1.2, and ``make
lockstep`` passed 12 of 12 with its five faults failing.

A reset held from time 0 does not settle it alone. The netlist model's
power-on event and the fall of ``rst_n`` come in the same time step, and the
order of the model's processes decides which acts first, so from the same
six starts the enable still rises and falls within time 0. The models'
change alone passes, but leans on the first reset coming before the first
clock edge. With both, no pin activity before the reset reaches a model.

Planted fault
-------------

``make test-fault-schedule-fails`` runs ``mbist_fault`` on the RTL with
models that leave out the stuck bits scheduled for self-test 3, and must
fail there::

    schedule fault: fails as it must: BENCH FAIL bist_fail of self-test 3, stuck bits in 0x055 and 5: read 0x20, expected 0x75 (at 157106.2 ns, clk cycle 20947)

The same run with the models unchanged passes.

Earlier releases
----------------

The bench of the 1.2 regression (commit b98b336) starts and counts
self-tests as the benches of releases 1.0 to 1.2 did. On the netlists of its
build, whose routed DEFs equal those of releases 1.1 and 1.2, sign-off's
gatesim passed 22 of 22 and 24 of 24 from its own starts, and ``mbist_fault``
passed 36 of 41 starts on both final netlists, failing from seeds 5, 8, 14,
17 and 38 in the same way.

Not checked
-----------

- The runs use Verilator's two-state starts only. The four-state run of
  ``make check-netlist-runs`` covers one start with every register unknown.
- Release 1.0 was not run again.
