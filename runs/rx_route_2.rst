rx-route-2: lrp_rx from the current RTL to GDS
===============================================

The partition was rebuilt from the RTL of 2cbbc10 with ``make place-lrp_rx``,
``cts-lrp_rx``, ``route-lrp_rx`` and ``final-lrp_rx`` on eight threads (the
flow of 4dc62c8), then checked with ``signoff run signoff/lrp_rx.toml``. The
whole flow took 24 minutes, 14 of them in detailed routing.

Two changes against rx-route-1 went into this run:

- Repair now sees the parasitics that sign-off extracts.
  ``flow/scripts/corner_rc.tcl`` sets each corner's layer RC before every
  repair, with capacitance times 1.12 at slow and aged, times 0.88 at fast,
  and the kit's 20 ohm cuts in place of the platform's 2 ohm. Sign-off scales
  the unit line of its SPEF the same way (``*C_UNIT 1.12 PF``).
- The Metal5 straps moved 0.7 um north. pdngen's ``-offset`` places a strap's
  centre line, so the old value put every strap 0.18 um from the rail's
  Metal5 via pad (774 M5.b markers). Each strap now lies midway between two
  rails, 0.88 um from the pads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rx-route-1 (bb5a757)
     - rx-route-2 (2cbbc10 RTL)
   * - Placed setup slow / aged (flow estimate, ns)
     - +0.461 / -0.002
     - +0.658 / +0.275
   * - Sign-off setup slow / aged (ns)
     - +0.611 / +0.010
     - +0.099 / -0.543 (2 endpoints)
   * - Sign-off hold fast (ns)
     - +0.014
     - +0.007
   * - Slew over 0.8 ns, slow / aged (pins)
     - 18 / 30
     - 28 / 41
   * - DRC (kit deck)
     - 774 (M5.b)
     - 0
   * - rtl and gatesim
     - fail (layout older than the RTL)
     - pass
   * - Clock skew / latency / register clock slew at typical
     - 0.36 ns / 1.98 ns / 86 ps
     - 0.40 ns / 2.00 ns / 66 ps
   * - Global route overflow
     - 0
     - 0 (37.5% usage)
   * - Die
     - 934.56 x 1,122.66 um
     - 934.08 x 1,122.66 um

Every sign-off check but slack, electrical and record passes. The slack and
slew misses are one net::

    fail setup/func/aged_1p08V_125C: -0.54326 ns (at least 0),
      u_first_path.data_bins[112]$_DFF_PN0_/Q to u_first_path.half_max[18]$_DFF_PN0_/D
    fail slew/func/slow_1p08V_125C: 28 pins over; worst
      u_first_path.half_max[18]$_DFF_PN0_/D 2.102 ns (at most 0.8)

The net ``u_first_path.half_pick[18]`` runs from an ``o21ai_1`` to one flop
138 um away, but the detailed router gave it 645 um of wire. No repair runs
after detailed routing, so such a detour stays. The fix is a repair stage on
the routed database.

Still open
----------

- The 720 clock nets below the 20 profile bank gates still route at the
  default width (the trunk report fails on them). The gate clones of
  rx-gate-split address this.
- The flow's estimate and sign-off now agree before detailed routing, but
  detours after it are not repaired.
