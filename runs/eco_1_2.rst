ECO of release 1.2
==================

Release 1.2 adds ``CTRL.irq_overrun`` and a register of its own for ``irq``
(interface note, section Interrupt) in the metal layers of release 1.1. The
RTL and bench of release 1.1 stay as they are. Their changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-sources``
applies to copies under ``build/eco/src``. The patched RTL synthesized with
the frozen script is the reference netlist (``build/eco/synth``). ``make
eco`` then runs the ECO on the routed database of release 1.1:

- ``flow/eco_irq_overrun.tcl`` finds the two registers that the reference
  adds (``scripts/eco_registers.py`` compares the register names of the two
  netlists), finds the nets of release 1.1 that they need by register name
  (the D nets of ``status_match``, ``status_overrun`` and ``ctrl_clear``,
  the CTRL write enable beside ``req_data[7]``, the CTRL read select beside
  ``ctrl_run``, bit 3 of the read byte ahead of ``read_register_byte[3]``,
  the buffer to the irq pad), maps the logic onto spare cells of the nearest
  groups and removes the wires of every net that gained or lost a pin.
- ``flow/eco_route.tcl`` opens the edited DEF in a scratch session, holds
  every other net as special wiring with its own shapes, and routes the
  changed nets on Metal1 to Metal4. ``flow/eco_splice.py`` takes their wiring
  back into the edited DEF.
- The flow's merge streams the DEF, ``flow/fill.py`` fills the metals again
  tile by tile, and ``flow/eco_fill.py`` puts the start's Activ and GatPoly
  fill back.

Start
-----

The ECO stops unless the routed DEF of release 1.1 has the SHA-256 of the
release build, ``1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23``.
The build folder of this work was first seeded from the release 1.1 build
and then made again by ``make`` from this checkout, since the checkout's
files were newer than the copied results. The flow ran from the floorplan to
the final DEF, and the DEF came out byte for byte the same::

    eco: the start DEF is that of release 1.1 (SHA-256 1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23)

First layout and its faults
---------------------------

The first mapping put the new flip-flops on the nearest leaf of the ``clk``
tree with room under the fanout limit, and moved the irq pad's buffer from
``status_match`` to the new register. Its first scratch routing ended with
two Metal1 spacing violations to supply pins, at the output pins of two
spares::

    violation type: Metal Spacing
        srcs: net:VDD net:u_core.u_regfile.ctrl_irq_overrun
        bbox = (942.6250, 798.6150) - (942.7800, 798.8250) on Layer Metal1

The spares' outputs were open in release 1.1, so no route had ever reached
them, and held Metal2 wires over the pins left the router only a via beside
the cell's supply pin. The nets whose Metal1 or Metal2 runs over a used
spare are now routed again with the changed ones (26 to 28 nets), unless
they have wiring on Metal5. The router then ended at 0 violations.

The whole sign-off run of that layout (``build/signoff/eco1_try1``) passed
DRC, LVS, ``frozen``, slack, IR and gatesim, and failed three checks:

- ``clocks``: clock-pin slew of 189 ps against 150 ps at typical, on the
  leaf that took the bit's flip-flop. Every leaf near the register file
  already drives 8 sinks, the fanout limit, and the nearest leaf with room
  was 260 um away. Each new flip-flop now gets a leaf of its own: its
  group's spare ``buf_1``, fed from a branch net that feeds leaf buffers
  nearby, whose leaf buffers do not invert and which has no wiring on
  Metal5. The first choice of branch, 7.7 um away, ran on Metal5 and was
  passed over.
- ``equiv`` and ``rtl``: ``read_register_byte[1]`` differed from the
  reference. The equivalence checker's diagnosis named the gate: the read of
  ``STATUS.match`` took the irq pad's buffer, which the ECO had moved to the
  new register, so the bit read ``irq``. That buffer's net runs to the pad on
  Metal5 and must keep its wiring, so the reading gate is left with its
  output open and a spare twin reads ``status_match`` in its place.
- ``record``: no row for ``atrato-eco1`` yet.

The changed-mask report of that layout also found Activ and GatPoly fill
changed (15.36 and 8.64 um2): the fill script keeps its front-end fill clear
of every instance in the top cell, the new via cells included. The front-end
fill is now the start's. Sign-off's ``frozen`` had passed the base layers,
so it does not compare that fill.

Final layout
------------

The layout of commit ebf48a7 (``make eco``, results in the flow's variant
``eco1``) takes 13 spare cells in groups r02_c03, r02_c02 and r02_c01
(floorplan document, "Spares used by release 1.2"). 59 nets lost their
wiring: 31 that gained or lost a pin, among them the two new clock leaves,
and 28 over the used spares. The scratch routing ended at 0 violations, with
0 antenna violations after the splice. The tie nets of the two flip-flops
(``low_3`` and ``high`` of groups r02_c02 and r02_c03) lost every load and are
removed, with their tie cells' outputs left open as the spares' outputs are.
A first build kept them as nets with a driver alone, and the hand-off
read-back failed on them::

    handoff timing: FAIL 4 unannotated (spare_r02_c02_tiehi_1/L_HI, spare_r02_c02_tielo_3/L_LO, spare_r02_c03_tiehi_1/L_HI, spare_r02_c03_tielo_3/L_LO) and 0 partially annotated drivers off the pad ring

The sign-off run of that layout, ``build/signoff/atrato-eco1`` (``make
eco-signoff ECO_SIGNOFF_ARGS=--record`` on commit ebf48a7, 31 minutes with
the ECO's own checks), ended in SIGNOFF PASS with 31 checks passed and renewed
``runs/signoff.csv`` for ``atrato-eco1``::

    PASS  equiv        6 of 6 items passed, 276 s
    PASS  frozen       14 of 14 items passed, 377 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  rtl          7 of 7 items passed, 933 s
    PASS  drc          3 of 3 items passed, 1353 s
    PASS  lvs          26 of 26 items passed, 1630 s
    SIGNOFF PASS atrato-eco1: 31 passed; not applicable: levels, faults, record

.. list-table:: Release 1.1 against the ECO
   :header-rows: 1

   * - figure
     - release 1.1 (``build/signoff/atrato``)
     - ECO (``build/signoff/atrato-eco1``)
     - target of the ECO
   * - setup at slow, ``func`` and ``mbist``
     - +1.038 ns
     - +1.037 ns
     - at least +1.018 ns, met
   * - setup at slow, ``shift``
     - +1.467 ns
     - +1.467 ns
     - at least +1.447 ns, met
   * - hold at slow, typical, fast
     - +0.131, +0.112, +0.075 ns
     - +0.133, +0.113, +0.075 ns
     - met
   * - skew at slow, typical, fast (``make eco-skew``)
     - 0.336, 0.188, 0.126 ns, 7,708 sinks
     - 0.336, 0.188, 0.126 ns, 7,710 sinks
     - at most 0.35 ns at slow, met
   * - VDD, VSS drop
     - 5.437, 4.184 mV
     - 5.438, 4.185 mV
     - within 0.05 mV, met
   * - virus power
     - 86.9 mW
     - 86.9 mW
     -
   * - cells added, removed, resized, moved
     -
     - 0, 4, 0, 0
     - 0
   * - masks changed (``make eco-masks``)
     -
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - only these

The new paths, from ``make eco-paths`` on sign-off's parasitics (the ``func``
constraints, 5% OCV), in the release build of commit 89c26a9, whose ECO DEF
is the one of commit ebf48a7 byte for byte::

    eco path: bit write            slow_1p08V_125C  setup    1.450 ns  u_core.u_regfile.req_addr[3]$_DFFE_PN0P_/Q -> spare_r02_c03_dfrbp_1/D
    eco path: bit read             slow_1p08V_125C  setup    5.967 ns  spare_r02_c03_dfrbp_1/Q -> u_core.u_regfile.read_register_byte[3]$_DFFE_PN0P_/D
    eco path: irq register D       slow_1p08V_125C  setup    1.071 ns  u_core.u_regfile.req_addr[3]$_DFFE_PN0P_/Q -> spare_r02_c02_dfrbp_1/D
    eco path: irq register to pad  slow_1p08V_125C  setup    2.244 ns  spare_r02_c02_dfrbp_1/Q -> irq
    eco path: bit write            fast_1p32V_m40C  hold     0.235 ns  spare_r02_c03_dfrbp_1/Q -> spare_r02_c03_dfrbp_1/D
    eco path: bit read             fast_1p32V_m40C  hold     0.315 ns  spare_r02_c03_dfrbp_1/Q -> u_core.u_regfile.read_register_byte[3]$_DFFE_PN0P_/D
    eco path: irq register D       fast_1p32V_m40C  hold     0.291 ns  u_core.u_reporter.record_written$_DFF_PN0_/Q -> spare_r02_c02_dfrbp_1/D

The bit's read path ends at the read byte register, from which the byte goes
on to the SPI shift register as in release 1.1. The register-to-pad path is
held to the 7.5 ns bound of the status outputs and meets it by 2.244 ns at
slow. No hold repair was needed, so no spare buffer went to hold.

The proof of the ``irq`` register (``make eco-proof``) passes, and it fails on
a register loaded from its sources' outputs (``make test-eco-proof-fails``).
The scan chains of the ECO netlist are those of release 1.1, 7,875
flip-flops in 8 chains, and ``make eco-scan-shift`` flushes all of them. The
two new flip-flops, ``spare_r02_c03_dfrbp_1`` (``CTRL.irq_overrun``) and
``spare_r02_c02_dfrbp_1`` (``irq``), are plain flip-flops in no chain.

Not run or not checked
----------------------

- ``make equiv`` (the own equivalence run on the placed netlist) is not run
  on the ECO, whose netlist sign-off's ``equiv`` proves equal to the
  reference and ``rtl`` compares with the patched RTL. 141 of the 7,867
  registers' next states against the RTL rest on 64 random runs of 20,000
  cycles, as in release 1.1.
- The gate that read ``STATUS.match`` from the pad's buffer (``_31513_``)
  stays in place with its output open, with its inputs still on their nets.
- Fill coupling and dynamic IR drop, as in release 1.1.
- Sign-off's ``frozen`` gives ``cells_removed`` as 4 in the release build
  and in the regression build of commit b98b336, while its ``placement`` and
  ``base_layers`` items find no change and both DEFs hold the same 132,248
  instances at the same places. The four match the tie cells whose nets were
  removed (two in each used group), which its netlist view lists with no
  connection. This record and the release notes had given 0 until the
  regression build was read.
