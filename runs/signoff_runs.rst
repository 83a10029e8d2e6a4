Sign-off runs
=============

The runs of release 1.2 come first. The current runs of release 1.0 are the release runs of commit
``090f85f`` (lane-route-r and top-eco-e), below. The
top's figures in ``signoff.csv`` come from two runs on top-eco-e with ``--record --only``: bench, size,
placement, slack and power before the release, and the routing check's wire length after it. The rest
of its row (the constraint audits' counts) is top-eco-b's, which the release run reproduced. The earlier
runs below are kept for their record.

Release 1.2 in work, 2026-12-25
-------------------------------

``make top-final lane-abstract`` on a new machine rebuilt release 1.0 from commit ``740d45a``, and
``make eco-final`` then built the ECO'd lane and top (``eco_bounds.rst``). The release-1.0-digest step of
``scripts/signoff.sh`` found the DEF and netlists of both levels and the lane's LEF and Liberty views of
release 1.0 as in ``handoff_manifest.txt`` (8 files).

The ECO'd lane lane-eco-5 had a whole run (``signoff run signoff/hte_lane_eco.toml -j 4``, 11:24 to
12:29 UTC, beside the top's runs)::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for hte_lane_eco: run once with --record, and commit it
  SIGNOFF FAIL hte_lane_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed: setup +10.7 ps at SS and hold +1.9 ps at FF, lines and branches 100%,
mutants 30 of 30 and 20 of 20, IR drop 0.238% (VDD) and 0.272% (VSS) at the virus power of 32.71 mW,
the frozen start (lane-route-r) kept. A second whole run with ``--record``
(``--out build/signoff/hte_lane_eco_record``, 12:54 to 13:38 UTC) passed the same checks and wrote the
lane's row::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hte_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO'd top top-eco12-6 had a whole run from 12:13 UTC (``signoff run signoff/hte_eco.toml -j 10``),
beside the lane's runs and CI. By this landing it had reported::

  PASS  design       14 of 14 items passed, 224 s
  PASS  placement    4 of 4 items passed, 315 s
  PASS  equiv        6 of 6 items passed, 322 s
  PASS  bench        16 of 16 items passed, 346 s
  PASS  coverage     3 of 3 items passed, 474 s
  PASS  rtl          7 of 7 items passed, 642 s
  PASS  frozen       7 of 7 items passed, 811 s
  PASS  gatesim      24 of 24 items passed, 916 s
  PASS  lvs          7 of 7 items passed, 1281 s
  PASS  mutants      2 of 2 items passed, 1563 s
  PASS  crossings    6 of 6 items passed, 2115 s
  PASS  grid         7 of 7 items passed, 2440 s
  PASS  macros       7 of 7 items passed, 2876 s
  PASS  power        4 of 4 items passed, 3104 s
  PASS  drc          3 of 3 items passed, 3263 s
  OPEN  parasitics   0 of 3 items passed, 3429 s
  OPEN  electrical   12 of 13 items passed, 3429 s
  FAIL  slack        34 of 36 items passed, 3430 s
        fail hold/func/FF: -0.000337 ns (at least 0), u_acks.g_lane[7].stage[0]$_DFF_P_/QN to u_broadcast.done_q[7]$_DFF_P_/D; 1 of 27507 endpoints miss, by 0.000337 ns in all
        fail hold/shift/FF: -0.000337 ns (at least 0), u_acks.g_lane[7].stage[0]$_DFF_P_/QN to u_broadcast.done_q[7]$_DFF_P_/D; 1 of 27507 endpoints miss, by 0.000337 ns in all
  PASS  corners      11 of 11 items passed, 3430 s

with lock, size and structure passing too. The worst slacks in its timing tables are setup +0.7 ps at SS
in func (``rpl_key[4]`` into ``u_learn.reply_address[4]``) and +148.9 ps in shift, and hold -0.3 ps at FF
and +16.0 ps at SS. Coverage is 99.7% of lines and 98.8% of branches, and mutants 28 of 30 and 18 of 20
in control logic (survivors 12, 29, 98 and 103: a clock gate's ``scan_en``, lane 7's write FIFO tail
compare, entry 15's scale capture and station 6's ``ready_out`` reset). Electrical and parasitics are
open on the tool rows alone. Routing, clocks, the constraint audits, IR, levels, goals and record had not
reported at this landing.

Own checks on lane-eco-5 and top-eco12-6 (``SIGNOFF_RELEASE=1.2 scripts/signoff.sh`` with named steps):
power ratio 1.220 (virus 128.477 mW, workload 105.296 mW of standard-cell power at TT), IR drop 1.226%
(VDD: lane 0.357%, top 0.869%) and 1.313% (VSS: 0.427%, 0.886%) at 1.25 times the virus power, clock
groups 197 pairs within 21.8 ps at SS, scan shift through 8 lane chains and 80 top chains, the reset check
on the patched RTL, the abutted-port check, the strip check (13 of 13) and the SLVT share (4.9%) pass.
Flat timing fails::

  func hold at FF: WNS -2.8 ps, TNS -3.9 ps, worst lane crossing 2.2 ps, MISSED
        -2.8 ps  rpl_key[29] -> u_learn.reply_address[29]$_DFF_P_/D
        -0.4 ps  rpl_vrf[0] -> u_learn.reply_vrf[0]$_DFF_P_/D
        -0.3 ps  rpl_vrf[9] -> u_learn.reply_vrf[9]$_DFF_P_/D
        -0.3 ps  u_acks.g_lane[7].stage[0]$_DFF_P_/QN -> u_broadcast.done_q[7]$_DFF_P_/D
  FLAT TIMING FAIL eco: WNS ps func setup SS 7.7, func hold SS 11.9, func hold FF -2.8, shift setup SS 161.0, shift hold SS 11.9, shift hold FF -2.8

``make ci`` passed 22 of 22 on a clean clone of ``8da7702`` through ``.ci/run`` with an empty ``HOME``, in
44 minutes beside these runs.

Release 1.1 in work, 2026-12-24
-------------------------------

``make top-final lane-abstract`` on a new machine rebuilt release 1.0 in 14 minutes at seven threads.
The top's DEF and netlist and the lane's DEF, netlist, LEF and SS Liberty have the digests of
``handoff_manifest.txt``; the GDS files differ only because their headers carry the time of writing.

The lane's whole sign-off ran again on lane-route-r (``signoff run signoff/hte_lane.toml -j 4``, 18:31
to 19:07 UTC, beside the top's run)::

  PASS  slack        36 of 36 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hte_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO'd top eco-trial-3 (commit ``69f32de``'s scripts) had ``signoff run signoff/hte_eco.toml --only
frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,size -j 10`` from 18:07 UTC. By this landing it had
reported::

  PASS  equiv        6 of 6 items passed, 140 s
  PASS  frozen       7 of 7 items passed, 326 s
  PASS  rtl          7 of 7 items passed, 386 s
  PASS  lvs          7 of 7 items passed, 906 s
  PASS  grid         7 of 7 items passed, 1415 s
  FAIL  electrical   12 of 13 items passed, 2363 s
        fail port_buffers: 1144 ports meet logic with no buffer or pad between: req0_ipv6, ...
  FAIL  parasitics   0 of 3 items passed, 2365 s
  PASS  slack        36 of 36 items passed, 2367 s
  PASS  corners      11 of 11 items passed, 2367 s
  PASS  drc          3 of 3 items passed, 2595 s

with size, structure, placement, crossings and macros passing too. The worst slacks in its timing tables
are setup +0.6 ps at SS in func (``rpl_key[4]`` into ``u_learn.reply_address[4]``), +152.4 ps in shift,
and hold +1.5 ps at FF (``u_release_out.rel_ipv6`` into ``rel_flush``'s scan input, as in release 1.0)
and +17.3 ps at SS. routing, clocks and the constraint audits (sdc, constrained, exceptions) had not
reported. Design, bench and coverage passed on eco-trial-4 with the same patched RTL, and
mutants in CI (30 of 30, 18 of 20 in control logic). Power, IR, gatesim, levels, goals and record were
not run on the ECO'd top. Own checks on eco-trial-3: IR drop passes (VDD lane 0.359% + top 0.867% = 1.226%, VSS 0.427% + 0.886% =
1.313%, maps ``ir_eco_hte_*.png``), the power ratio passes (1.225: virus 128.700 mW, workload 105.081 mW
at TT), clock groups pass (160 pairs within 14.8 ps at SS),
flat timing misses hold at FF by 0.6 ps (``eco_retry.rst``), and scan shift, reset, abutted ports, the
strip and the SLVT share pass.

Release 1.0, commit 090f85f
---------------------------

A clean clone of commit ``090f85f`` in a folder of its own, with no ``build/``, ran ``make signoff
SIGNOFF_LANE_FLAGS=--release SIGNOFF_TOP_FLAGS=--release SIGNOFF_CORES=14`` from 03:39 UTC, alone on the
machine but for the bench work of the mutant checks (four threads at most). The commit before it pins
the layout's thread count at seven, so no ``THREADS`` setting was given. The rebuild took 14 minutes,
and its DEF, netlists and lane views have the same SHA-256 digests as those of the work tree (lane-route-r
and top-eco-e). The lane's release run, 03:53 to 04:07 UTC:

::

   PASS  slack        36 of 36 items passed, 169 s
   PASS  routing      6 of 6 items passed, 571 s
   PASS  drc          3 of 3 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hte_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run, 04:07 to 07:37 UTC:

::

   PASS  bench        16 of 16 items passed, 168 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  lvs          7 of 7 items passed, 1004 s
   PASS  power        4 of 4 items passed, 1355 s
   FAIL  electrical   12 of 13 items passed, 1702 s
           fail port_buffers: 1144 ports meet logic with no buffer or pad between ... [open: tool: ...]
   FAIL  parasitics   0 of 3 items passed, 1705 s
           fail SS: 1144 of 64701 loaded nets have no or partial parasitics ... [open: tool: ...]
   PASS  slack        36 of 36 items passed, 1709 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  drc          3 of 3 items passed, 2122 s
   PASS  exceptions   3 of 3 items passed, 12110 s
   PASS  constrained  19 of 19 items passed, 12110 s
   PASS  clocks       16 of 16 items passed, 12110 s
   PASS  sdc          21 of 21 items passed, 12112 s
   PASS  routing      6 of 6 items passed, 12575 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 1.3692e+06, recorded as 1.3974e+06 (within 2.79e+04)
   figures: ... wire_length_um=1.3692e+06 power_mw=281.93 period_ns=1 setup_slack_ns=0.002999
            hold_slack_ns=0.001526 timed_endpoints=55748 exceptions=11 excepted_endpoints=652
   SIGNOFF FAIL hte (not signed off): 27 passed; failed: parasitics, electrical, record

The run took 3 h 30 min (12,586 s). The release bars leave no item open, so the two tool rows fail it.
They failed the same way in signoff 1.6d as before: 1,144 ports that stand on lane pins counted as
unbuffered, and their 1,144 nets as unannotated at SS, TT and FF, out of 64,701 loaded nets. The record
failed on one figure. The partial record run before it (below) renewed the figures of bench, size, placement, slack
and power, but not the routing check's wire length, which was still top-eco-b's and lay 2.02% from
top-eco-e's (28,200 um against 27,900 allowed). Every other check passed. The constraint audits of both
modes, one thread each and port by port over the 1,972 ports, took about 3 h 15 min of the run. Slack
and power read as in the partial record run (below), and the audits' counts (11 exceptions, 19
multicycles, 652 excepted endpoints, 55,748 timed endpoints) equal the recorded ones.

``signoff run signoff/hte.toml --record --only routing -j 8`` on top-eco-e in the work tree then wrote
the wire length into ``signoff.csv``, 07:42 to 07:53 UTC:

::

   PASS  routing      6 of 6 items passed, 600 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: wire_length_um=1.3692e+06

A release run from a clean checkout of a later commit with the same layouts would compare all 19 of the
top's figures with the record of top-eco-e; none has been made.

The own checks ran in the same clone on the release runs' data, from 06:22 UTC, beside the top's constraint
audits rather than after them (``scripts/signoff.sh`` with its own-check steps named), so that they ended
in time for the records. ``make signoff`` ran the same steps again after the top's run, 07:37 to 08:03 UTC,
and each passed again with the same figures. The whole ``make signoff`` ended at 08:03 UTC, 4 h 24 min
after it started, with ``11 passed, 1 failed`` (the top's release run) and exit 2 from make.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Verdict
   * - flat timing
     - func setup +10.6 ps at SS, hold +11.3 ps at SS and +0.5 ps at FF; shift setup +162.5 ps
     - PASS
   * - clock groups
     - all 157 register pairs within 30 ps at SS, worst 14.0 ps
     - PASS
   * - power ratio
     - 1.236 (virus 128.8 mW, workload 104.2 mW at TT)
     - PASS
   * - IR drop at 1.25 times the virus power
     - VDD lane 0.357% + top 0.869% = 1.226%, VSS 0.423% + 0.887% = 1.310%
     - PASS
   * - SLVT share
     - lane 4.7%, top 3.6%, design 4.5%
     - PASS
   * - scan shift
     - 8 lane chains; 80 chains at the top
     - PASS
   * - reset from unknown state
     - both levels
     - PASS
   * - abutted ports
     - 1,144 ports on their lane pins
     - PASS
   * - strip check
     - 13 of 13, 12.88 to 1
     - PASS

``make handoff RECORD=1`` in the same clone, at 06:12 UTC once the top's run had written its parasitics,
collected 37 files in 30 s and recorded ``runs/handoff_manifest.txt`` with commit ``090f85f``.

Bench checks for the surviving mutants
--------------------------------------

The release runs left five mutants alive: lane 5 (a PURGE held in write FIFO entry 6 read as another
command) and lane 99 (SRAM 3 enabled in every cycle), and top 92 (a counter read that does not wait for
a pending carry), 100 (the reset value of station 6's ``ready_out`` stuck at 1) and 104 (the upper bits
of ``CNT_RETRY_DROP`` not reset). The bench now reads a busy ``CNT_ECC_SINGLE`` 160 times against the
model's count, checks all eight counters after a core reset, drops 300 keys at the retry limit, holds a
PURGE in each write FIFO entry of a busy lane with its glean queue full, and checks that no SRAM is
enabled while every lane is idle (the SRAM model counts its enables). Each new check was seen to fail on
its mutant, applied by hand to a scratch copy of the RTL, and the whole bench passes on the RTL.

``signoff run ... --only bench,mutants -j 4`` at both levels on ``2df71a9``:

::

   hte_lane  mutants  all: 30 of 30 caught; control: 20 of 20 caught (1 set aside)
   hte       mutants  all: 30 of 30 caught; control: 19 of 20 caught
             note: survivor 100 (control): rtl/top/hte_station.sv:198: the value after
             'ready_out <= 1'b0;' stuck at 1, in the logic of g_station[6].u_station.ready_out

Mutant 100 can't be seen at the ports. Station 6 leaves reset a cycle after lane 5 and station 5 do,
and lane 5 holds ``req_ready`` low for its 256-cycle table clear, so station 6's wrong ``ready_out``
never passes station 5. It stays listed as a weakness. ``--only gatesim,bench`` at the lane and
``--only gatesim`` at the top passed on this bench with the work tree's netlists (24 of 24 each).

CI
--

``make ci`` through ``.ci/run`` with an empty ``HOME`` on clean clones: ``090f85f``, 15 of 15 in 1,005 s;
``634a02a`` (the new bench checks), 15 of 15 in 949 s. Both ran beside the top's release run.

Rebuild, and the lane again (2026-12-24)
----------------------------------------

The machine was new again, with an empty ``build/``. ``make top-final THREADS=7`` on commit ``d32949a``
rebuilt both levels in 14 minutes (02:52 to 03:05 UTC), and the top's ECO stage read the figures of
top-eco-e again (217 hold cells, func setup +3.2 ps at SS and hold +3.1 ps at FF in the flow's own timing).
``signoff run signoff/hte_lane.toml -j 14`` on it, alone on the machine, 03:06 to 03:19 UTC: SIGNOFF PASS,
29 checks, lock passed, record 17 of 17 reproduced (setup +11.4 ps, hold +0.5 ps, power 33.371 mW).

Top, top-eco-e, partial record (2026-12-24)
-------------------------------------------

``signoff run signoff/hte.toml --record --only bench,size,placement,slack,power -j 14``, 03:20 to 03:38
UTC, alone on the machine:

::

   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  slack        36 of 36 items passed, 994 s
   PASS  power        4 of 4 items passed, 1120 s
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=41003 cell_area_um2=9760.5 power_mw=281.93 period_ns=1
            setup_slack_ns=0.002999 hold_slack_ns=0.001526
   SIGNOFF PARTIAL hte (not signed off)

Against top-eco-b's row: setup +3.0 ps (was +13.5), hold +1.5 ps (was +0.07), power 281.93 mW (280.20),
cell area 9,760.5 um2 (9,780.0), synthesized cells 41,003 (41,239). It renews these figures so that a
release run, which can't record, compares with top-eco-e's.

Rebuild (2026-12-23)
--------------------

The machine was new at the start of this work, with an empty ``build/``. ``make top-final THREADS=7`` on
commit ``5ecfabb`` rebuilt both levels in 26 minutes (17:56 to 18:22 UTC, the lane in 8), and the layouts
came out as before: the lane's ECO stage read the flow's +7.9 / +8.1 ps of lane-route-r, its IR maps are
the same files, and a ``--only slack,electrical`` run on the rebuilt top-eco-d read setup +3.01 ps and
hold +1.53 ps, the figures of the earlier run. That run's tables gave the ECO list of top-eco-e.

Lane, lane-route-r, again
-------------------------

``signoff run signoff/hte_lane.toml -j 6`` from this work tree, beside the locked limits, 18:35 to 19:13
UTC (in part beside the top's ``--only`` run and its whole run):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  electrical   13 of 13 items passed, 584 s
   PASS  parasitics   3 of 3 items passed, 587 s
   PASS  slack        36 of 36 items passed, 588 s
   PASS  sdc          20 of 20 items passed, 1394 s
   PASS  routing      6 of 6 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  drc          3 of 3 items passed, 2154 s
   PASS  mutants      2 of 2 items passed, 2265 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hte_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(excerpt; every other check passed too). The record check reproduced all 17 recorded figures of
lane-route-r, and the lock check, not applicable in the second work tree of the first run, passed.

Top, top-eco-e (whole run, stopped)
-----------------------------------

``signoff run signoff/hte.toml --record -j 8`` on top-eco-e from this work tree started at 18:57 UTC.
It was stopped at 23:19 UTC, 4 h 22 min in, for lack of time, with the constraint
audits of both modes at SS (checks sdc, exceptions, clocks and constrained) still running on one thread
each after 3.5 hours; routing, ir, levels, goals and record had not reported either, since the
routing check's windows wait for the audits. The audits go port by port, and at the pace of their
last 20 minutes (about 130 of the 1,972 ports in the functional one) they needed about three and a half hours more.
Nothing was recorded. Every check that reported passed but
the two with tool rows:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  bench        16 of 16 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 775 s
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  rtl          7 of 7 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1661 s
   PASS  crossings    6 of 6 items passed, 1763 s
   PASS  lvs          7 of 7 items passed, 1789 s
   PASS  grid         7 of 7 items passed, 1974 s
   PASS  macros       7 of 7 items passed, 2033 s
   PASS  placement    4 of 4 items passed, 2338 s
   PASS  power        4 of 4 items passed, 2638 s
   OPEN  parasitics   0 of 3 items passed, 3004 s
           fail SS: 1144 of 64701 loaded nets have no or partial parasitics ... [open: tool: ...]
   OPEN  electrical   12 of 13 items passed, 3004 s
           fail port_buffers: 1144 ports meet logic with no buffer or pad between ... [open: tool: ...]
   PASS  slack        36 of 36 items passed, 3009 s
   PASS  corners      11 of 11 items passed, 3010 s
   PASS  drc          3 of 3 items passed, 5943 s

Setup is +3.0 ps at SS in functional mode and +154.0 ps in shift, hold +1.5 ps at FF and +14.9 ps at SS
(the run's timing tables). The five reply inputs of the small hold step read hold +12.9 to +18.3 ps at
FF and setup +8.4 to +13.1 ps at SS. The two tool rows still fail in signoff 1.6d. The last whole run of
the top that ended is top-eco-b's (below), whose constraint audits passed; top-eco-e's constraints and
clock structure are those of top-eco-b, and its layout differs by the ECO's hold cells.

Own checks, top-eco-e and lane-route-r
--------------------------------------

``scripts/signoff.sh`` steps on this commit's routed data, with the parasitics of the two runs above
(18:58 to 20:53 UTC):

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Verdict
   * - flat timing (``make flat-timing``)
     - setup +10.6 ps at SS, hold +11.3 ps at SS and +0.5 ps at FF (inside the lanes), worst lane
       crossing +3.0 ps at FF; shift setup +162.5 ps; both modes
     - PASS
   * - clock groups of the routed top
     - 157 register pairs within 14.0 ps at SS (limit 30)
     - PASS
   * - power ratio
     - 1.236: virus 128.8 mW, workload 104.2 mW of standard-cell power at TT. The first try failed: the
       virus power session ran past its 900 s beside the sign-off run; the sessions now get 2400 s, and
       the second try passed
     - PASS
   * - IR drop at 1.25 times the virus power
     - VDD lane 0.357% + top 0.869% = 1.226%, VSS 0.423% + 0.887% = 1.310% (limit 3%, lane 0.5%); all
       448 lane supply pin shapes joined by the top's grid
     - PASS
   * - SLVT share
     - lane 4.7%, top 3.6%, design 4.5% (limit 32%)
     - PASS
   * - scan shift, reset from unknown state, abutted ports, strip check
     - 8 lane chains and 80 design chains match in length and parity; both levels reset; every abutted
       port on its lane pin; 12.88 to 1, 4.32 um channels
     - PASS
   * - hand-off (``make handoff``, without ``RECORD``)
     - 37 files; the top's mean register arrival 683.0 / 534.0 / 448.5 ps at SS / TT / FF
     - PASS

``make ci`` on a clean clone of ``bc707d6`` with an empty ``HOME`` (``.ci/run``): 15 of 15 passed, in
26 minutes beside the top's sign-off run, and again on a clean clone of ``a9e309f`` (15 of 15, 28
minutes), whose changes after it are records only.


Lane, lane-route-r
------------------

The lane signs off whole with its outline goal, in both modes and at every corner (14:08 to 14:26 UTC,
18 min at ``-j 6``). In that work tree the lock check had no locked limits beside it to compare and
counted as not applicable; the limits files are the same as in the runs below, and the lock check
passes in ``make ci``.

::

   PASS  lvs          7 of 7 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 426 s
   PASS  slack        36 of 36 items passed, 427 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=27047 die_area_um2=24548 core_area_um2=24548 cell_area_um2=5562
   wire_length_um=5.8266e+05 power_mw=33.371 period_ns=1 setup_slack_ns=0.011363 hold_slack_ns=0.000526
   timed_endpoints=30392 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS hte_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +11.4 ps at SS and hold +0.5 ps at FF; the IR check reads 0.24% (VDD) and 0.28% (VSS) against
the lane's 0.4% share. The layout has 37,047 placed cells besides taps and fillers, and 6 SRAMs.

Top, top-eco-b
--------------

The top's whole run with ``--record -j 8`` on top-eco-b (commit ``adfc3eb``'s flow, with lane-route-o) ran
from 12:14 to 17:17 UTC (18,158 s). Its functional constraint audit at SS ran alone on one thread for
about two and a half hours and ended within patience 6. It ends in SIGNOFF OPEN: every check passes but
the two with tool rows, and the figures were recorded.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  rtl          7 of 7 items passed, 403 s
   PASS  crossings    6 of 6 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  lvs          7 of 7 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  grid         7 of 7 items passed, 1932 s
   OPEN  electrical   12 of 13 items passed, 2148 s
           fail port_buffers: 1144 ports meet logic with no buffer or pad between ... [open: tool: ...]
   OPEN  parasitics   0 of 3 items passed, 2152 s
           fail SS: 1144 of 65615 loaded nets have no or partial parasitics ... [open: tool: ...]
   PASS  corners      11 of 11 items passed, 2152 s
   PASS  slack        36 of 36 items passed, 2153 s
   PASS  power        4 of 4 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 2546 s
   PASS  macros       7 of 7 items passed, 9056 s
   PASS  exceptions   3 of 3 items passed, 17696 s
   PASS  clocks       16 of 16 items passed, 17696 s
   PASS  constrained  19 of 19 items passed, 17696 s
   PASS  sdc          21 of 21 items passed, 17698 s
   PASS  ir           2 of 2 items passed, 17933 s
   PASS  routing      6 of 6 items passed, 18158 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hte (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

Every setup, hold and slew item passes on the mended layout in the whole run, as the ``--only`` runs had
read (setup +13.5 ps at SS, hold +0.07 ps at FF). The own checks on this run's parasitics: flat timing
hold at FF -5.4 ps on request bits into lane 3 (FAIL), the clock groups of the routed top within 5.9 ps
(PASS, 157 pairs), power ratio 1.236, IR 1.46% (VDD) and 1.42% (VSS) with the lane's part over its 0.5%
(FAIL, lane-route-o), SLVT, scan shift, reset, abutted ports and the strip check PASS. The top's figures
in ``signoff.csv`` are this run's.

Lane, lane-route-o
------------------

The lane signs off whole with its outline goal, in both modes and at every corner (07:01 to 07:18 UTC,
17 min at ``-j 8``):

::

   PASS  slack        36 of 36 items passed, 240 s
   PASS  electrical   13 of 13 items passed, 240 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=27047 die_area_um2=24548 core_area_um2=24548 cell_area_um2=5608.6
   wire_length_um=5.8196e+05 power_mw=33.207 period_ns=1 setup_slack_ns=0.004846 hold_slack_ns=0.001893
   timed_endpoints=30392 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.8 ps at SS and hold +1.9 ps at FF; the IR check reads 0.386% (2.70 mV) against the lane's
0.4% share, and the lane draws 33.21 mW in the virus run at TT, 17.02 mW of it in the SRAMs (estimate).
The layout has 37,504 placed cells besides taps and fillers, and 6 SRAMs.

Top, top-route-k
----------------

The top's whole run with ``--record -j 14`` started at 07:19 UTC. Its constraint audits (checks sdc,
constrained, exceptions and clocks) and the routing check's rule windows each run alone, an hour for each
mode's audit. It ended at 10:13 UTC (10,461 s) with SIGNOFF FAIL: the functional mode's
audit at SS ran past its time-out of 60 minutes (patience 3), so sdc, exceptions, clocks and constrained
could not be judged and count as failed. The shift mode's audit had finished. ``signoff/hte.toml`` now
sets patience 6; the audit has not been run again.

::

   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  rtl          7 of 7 items passed, 338 s
   PASS  gatesim      24 of 24 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  placement    4 of 4 items passed, 1368 s
   PASS  crossings    6 of 6 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 2047 s
   PASS  power        4 of 4 items passed, 2270 s
   PASS  grid         7 of 7 items passed, 2357 s
   OPEN  parasitics   0 of 3 items passed, 2778 s
   OPEN  electrical   10 of 13 items passed, 2778 s
           fail slew/func/SS: 2 pins over; worst _51214_/A 0.3497 ns (at most 0.32), remap88576/B 0.3387 ns
           fail slew/shift/SS: (the same two pins)
           fail port_buffers: 1144 ports meet logic with no buffer or pad between: req0_ipv6, ... [tool row]
   OPEN  slack        34 of 36 items passed, 2780 s
           fail hold/func/FF: -0.003096 ns (at least 0), scan_in[45] to u_lane3/scan_in[5]; 5 of 27317
           endpoints miss, by 0.0046 ns in all
           fail hold/shift/FF: (the same five endpoints)
   PASS  corners      11 of 11 items passed, 2780 s
   PASS  ir           2 of 2 items passed, 6568 s
   PASS  macros       7 of 7 items passed, 6568 s
   ERROR sdc          0 of 1 items passed, 10165 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   (the same audit)
   ERROR clocks       (the same audit)
   ERROR constrained  (the same audit)
   PASS  routing      6 of 6 items passed, 10461 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL hte (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open:
   parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``signoff.csv``: die area 251,949 um2 (goal 254,000), 280.2 mW, setup +13.5 ps, hold
-3.1 ps, 1.397e+06 um of wire.

Setup is met in both modes at every corner: +13.5 ps at SS in functional mode, the request ports into the
lanes included, and +143.3 ps in shift. Hold is +15.4 ps at SS and +4.3 ps at TT, and misses at FF only on
the five input paths above. The two slew pins and the five hold endpoints were rows of
``signoff/pending`` for this run; the ECO stage added after it mends them (below), so the rows have gone.

``--only`` runs on the layout with the top's ECO stage (top-eco-b, commit ``adfc3eb``; each in a folder of
its own on a build of that commit):

::

   FAIL  electrical   12 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row hte:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row hte:electrical:slew/shift/SS: remove the row
           fail port_buffers: 1144 ports meet logic with no buffer or pad between: ... [tool row]
   FAIL  slack        36 of 38 items passed
           fail pending/hold/func/FF: nothing fails under the pending row hte:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row hte:slack:hold/shift/FF: remove the row

Every timing and slew item is met there (hold +0.07 ps at FF, setup +13.5 ps at SS); the failures are the
pending rows of top-route-k that the run asked to remove, which are now removed. The other checks have not
judged top-eco-b.

Own checks, top-route-k and lane-route-o
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Result
     - Data
   * - flat timing (``scripts/flat_timing final``)
     - FAIL: func setup at SS +5.0 ps; hold at FF -8.9 ps, TNS -59.3 ps (``scan_in[45]`` to
       ``u_lane3/s5_nh[4]``, request bits into lane 3, the reply inputs), at SS +7.1 ps; shift the same.
       On top-eco-b's ``--only`` parasitics: hold at FF -5.4 ps, TNS -39.8 ps, only request bits into
       lane 3
     - both sign-off runs' netlists and parasitics, 362,746 cells
   * - power ratio (``scripts/power_ratio final``)
     - PASS, 1.236: virus 126.8 mW, workload 102.7 mW of standard-cell power at TT; in the workload
       48.3 mW sequential, 25.5 mW combinational, 28.8 mW clock; SRAMs 135.7 mW (estimate)
     - sign-off netlists and TT parasitics, 2,000-cycle windows of ``+test=virus`` and
       ``+test=workload``, every pin annotated
   * - IR drop at 1.25 times the virus power (``scripts/ir_drop final``)
     - FAIL on the lane's share only: VDD lane 0.597% + top 0.866% = 1.46%, VSS 0.564% + 0.853% =
       1.42% against 3%; worst lane cells at the row ends beside an SRAM (42.0, 106.1) um, worst top
       cells at the clock trunk (``clk_tap_5``, ``clk_trunk_e_w_r1``) and the lane delay buffers; all 448
       lane supply pin shapes joined. Maps ``ir_final_*.png``
     - routed databases, cell power of the flat virus run, 108 bumps
   * - SLVT share (``scripts/vt_share final``)
     - PASS: 5.7% lane, 5.2% top, 5.6% over the design
     - routed netlists
   * - scan shift (``scripts/scan_shift``)
     - PASS: 8 lane chains; 16 top chains and 64 lane chains, 68,730 flops
     - routed netlists
   * - reset from unknown state (``scripts/xcheck``)
     - PASS at both levels
     - RTL
   * - top floorplan (``scripts/check_strip final``)
     - PASS: 13 of 13
     - routed top
   * - abutted ports (``make abutted-ports``)
     - PASS: 1,144 ports on their lane pins, each met by a buffer in the lane
     - routed top, lane netlist
   * - clock-gate groups (``make clock-groups``)
     - PASS: 165 register pairs within 3.3 ps at SS, the west block's 9,018 registers within 23.9 ps
     - top-route-k's tree, placement estimate


Release attempt, commit 904d709
-------------------------------

A clean clone of commit ``904d709`` with an empty ``build/`` ran ``make signoff THREADS=7
SIGNOFF_LANE_FLAGS=--release SIGNOFF_TOP_FLAGS="--release --record"`` from 04:35 UTC. It rebuilt both
levels (lane-route-l and top-route-g, the same layouts as before) and the lane's release run passed,
with every recorded figure reproduced:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hte_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run stopped at once, since sign-off does not record in a release run:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The top's recorded figures were then still those of top-route-a, so its release needs a recording run
first. The lane has changed since (lane-route-o), so this release attempt is superseded and no release
has been made.

Lane, lane-route-l (earlier)
----------------------------

The lane signs off whole with its outline goal, in both modes and at every corner:

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=24548 core_area_um2=24548 cell_area_um2=5543.3 wire_length_um=5.7767e+05
   power_mw=33.273 period_ns=1 setup_slack_ns=0.005136 hold_slack_ns=0.00367 timed_endpoints=30392
   SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, top-route-g (earlier)
--------------------------

The top's whole run with ``--record`` started at 01:46 UTC. When this record was written, 2 h 40 min
later, it had reported every check but clocks, sdc, constrained, exceptions, ir, routing, macros, grid,
levels and goals: the audit of its constraints ran single-threaded for an hour a mode and corner. Those
checks but sdc, constrained and exceptions were then run with ``--only`` into a folder of their own
(``build/signoff/hte_rest``), which had reported grid (PASS, 7 of 7) and macros (PASS, 7 of 7), and not
clocks, ir, routing, levels or goals, when this record was written. The reported checks:

::

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 1144 ports meet logic with no buffer or pad between: req0_ipv6, req0_key[0], ...
   OPEN  parasitics   0 of 3 items passed
           fail SS: 1144 of 73504 loaded nets have no or partial parasitics (unrouted or open?): req0_ipv6, ...
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.028135 ns (at least 0), req7_key[22] to u_lane7/req_key[22]; 21 of 27323
           endpoints miss, by 0.2622 ns in all
   PASS  corners      11 of 11 items passed
   PASS  crossings    6 of 6 items passed

Hold is met in both modes: +0.1 ps at FF (``g_station[0].u_station.glean_ipv6_out`` to
``u_grant.word_ipv6``) and +21.6 ps at SS. The deck finds no marker on the merged GDS, and lvs traces
every net of the GDS to its pins. The 1,144 nets of electrical and parasitics are the request and result
ports that stand on their lane pins; they are tool rows of ``signoff/pending``, and the abutted-port check
below stands in. The setup miss is the one open item of the design (*Top clock tree and routing*).

Own checks, top-route-g and lane-route-l (earlier)
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Result
     - Data
   * - flat timing (``scripts/flat_timing final``)
     - FAIL: func setup at SS -15.8 ps, TNS -68.1 ps (``req7_key[7]`` to ``u_lane7/s0_request[7]``); hold
       at FF +0.2 ps over the design and +3.7 ps inside the lanes, at SS +5.1 ps; shift met
     - both sign-off runs' netlists and parasitics, 364,931 cells
   * - power ratio (``scripts/power_ratio final``)
     - PASS, 1.233: virus 128.1 mW, workload 103.9 mW of standard-cell power at TT; in the workload
       48.3 mW sequential, 25.7 mW combinational, 30.0 mW clock; SRAMs 135.7 mW (estimate)
     - sign-off netlists and TT parasitics, 2,000-cycle windows of ``+test=virus`` and
       ``+test=workload``
   * - IR drop at 1.25 times the virus power (``scripts/ir_drop final``)
     - FAIL on the lane's share only: VDD lane 0.546% + top 1.050% = 1.60%, VSS 0.451% + 1.124% =
       1.58% against 3%; worst top cells at the clock trunk in the band's middle row (``clk_tap_5``,
       ``clk_trunk_w_e_r1``), worst lane cell ``clkbuf_4_2__f_clk``; all 448 lane supply pin shapes
       joined. Maps ``ir_final_*.png``
     - routed databases, cell power of the flat virus run, 108 bumps
   * - SLVT share (``scripts/vt_share final``)
     - PASS: 4.5% lane, 5.6% top, 4.7% over the design
     - routed netlists
   * - scan shift (``scripts/scan_shift``)
     - PASS: 8 lane chains; 16 top chains and 64 lane chains, 68,730 flops
     - routed netlists
   * - reset from unknown state (``scripts/xcheck``)
     - PASS at both levels
     - RTL
   * - top floorplan (``scripts/check_strip final``)
     - PASS: 12.88 to 1, 1,801.44 x 139.86 um, 19.98 um band, 7 channels of 4.32 um with no cells, lanes
       at 56.9%, every port on its edge
     - routed top
   * - abutted ports (``make abutted-ports``)
     - PASS: 1,144 ports on their lane pins, each met by a buffer in the lane
     - routed top, lane netlist
   * - clock-gate groups (``make clock-groups``)
     - PASS: 163 register pairs within 9.6 ps at SS, the west block's 9,021 registers within 25.2 ps
     - top-route-g's tree, placement estimate


Lane (hte_lane), earlier runs
-----------------------------

The lane signs off: every check passes in both modes and at every corner. Once the outline goal joined the
limits (die area at most 24,550 um2), the lane was signed off whole again with ``--record`` from a clean
checkout of commit ``4790445``, on the same layout (lane-route-e, unchanged since ``de73109``). It passed
with the goal, and every figure came out as before:

::

   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=24548 ... power_mw=33.259 period_ns=1 setup_slack_ns=0.010102 hold_slack_ns=0.001043
   SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run, at ``de73109``:

::

   SIGNOFF PASS hte_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Limit
   * - setup, func, SS
     - +10.1 ps, ``s3_key[134]`` to ``u_fifo.key_equal[0]``
     - 0
   * - hold, func, FF
     - +1.0 ps
     - 0
   * - setup, shift, SS
     - +7.52 ns
     - 0
   * - slew and capacitance, every corner
     - 0 pins over (worst 282 ps, 15.5 fF)
     - 320 ps, 23.04 fF
   * - static IR drop at the virus power
     - VDD 0.329%, VSS 0.326% (2.3 mV)
     - 0.4%
   * - power, virus run, TT
     - 33.26 mW, 17.01 mW of it in the SRAMs (estimate, typical SRAM model)
     - reported
   * - line and branch coverage
     - 100% of 397 lines, 100% of 162 branches
     - 90%
   * - mutants
     - 29 of 30; 19 of 20 in control logic
     - 85%, 70%
   * - router and deck violations
     - 0 and 0
     - 0
   * - placed cells, utilisation
     - 38,338 cells, 57.6% with the SRAMs
     - 
   * - gate-level bench, synthesized and final netlists
     - 24 of 24 runs pass from three random starts and from all ones
     - all

Before the bench held the design's assertions and monitors off until the first reset ended, every
gate-level run from a random or all-ones start failed in its first cycle, for example:

::

   fail synth/test=model: fails from seed3, ones: %Error: hte_release_pick.sv:110: Assertion failed in
   hte_tb.dut.u_learn.u_release.flush_first: 'assert' failed.

The assertion judged the random state that the top's registers hold before the synchronized reset
reaches them, and the bench's ready monitor then did the same with ``rpl_ready``.

Top (hte), top-route-a
----------------------

The top does not sign off. Its checks of function and structure pass, and its layout checks fail on the
unfinished routing of top-route-a (27,099 router violations):

::

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   ERROR slack        0 of 1 items passed
           error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 81 crossings with no [[crossing]] entry: core_ready (clk) to
           u_apb.u_core_sync.first_stage[1] (pclk), u_apb.request (pclk) to u_regs.u_request_sync.first_stage ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1396 shorts: _01092_ to _01197_ to _01198_ to _01200_, ...
   FAIL  routing      4 of 43 items passed
           fail rules/Corner_Spacing/M4: 867 in .../routing/violations.txt: VDD and _08278_ at 94.191 22.929 um, ...
   FAIL  drc          3 of 12 items passed
           fail rule/M4.S.2: 3852 of 'Min. horizontal spacing between M4 : 40nm' at (45.42, 57.23) in hte, ...
           fail rule/M6.AUX.3: 426 of 'M6 may not bend' at (298.74, 30.03) in hte, ...
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL hte (not signed off): 15 passed; failed: crossings, routing, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions

The extraction of the routed DEF stops on the unfinished routing, so parasitics, slack, corners,
clocks, electrical, sdc, constrained, exceptions, power and ir could not run; the deck check ran for 102
minutes; the flow's own timing of the same
database is -239.5 ps setup at SS and -1.5 ps hold at FF (*Top clock tree and routing*). Coverage is
99.84% of lines (1,247 of 1,249) and 98.6% of branches (493 of 500), and 30 of 30 mutants and 17 of 20
in control logic are caught. The APB crossings are a four-phase handshake through ``hte_sync`` with
the address and data held; they were not yet listed. With the three entries now in
``signoff/hte.toml``, ``--only crossings`` passes 6 of 6 items on the same netlist. Every open item is a
row of ``signoff/pending``.

Own checks, earlier runs
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Result
     - Data
   * - power ratio (``scripts/power_ratio place``)
     - PASS, 1.304: virus 89.2 mW, workload 68.4 mW of standard-cell power at TT, 2,000-cycle windows
     - placed netlists of both levels, lane in every lane instance
   * - IR drop at 1.25 times the virus power (``scripts/ir_drop place``)
     - FAIL at ``de73109``: lane 0.199% and 0.166%, top 0.633% and 0.536% (VDD, VSS), sum 0.83% against
       3%, but the check took the lanes' supply pins as not joined by the top's grid. That was a fault
       of the check (design review row 27); with the fix at ``5c23613`` the same placed data gives the
       same drops and PASS, all 448 M6 pin shapes of the lanes joined. Maps ``ir_place_hte_VDD.png``
       and ``ir_place_hte_lane_VDD.png``
     - placed databases with their grids (estimate, typical SRAM power)
   * - SLVT share (``scripts/vt_share``)
     - PASS: 6.3% lane, 16.7% top, 8.7% over the design
     - routed levels
   * - scan shift (``scripts/scan_shift``)
     - PASS: 8 lane chains; 16 top chains and 64 lane chains
     - routed netlists
   * - top floorplan (``scripts/check_strip``)
     - FAIL on the band only (29.97 um against 20 um); 12 other items pass: lane 57.3%, channels
       11.664 um with no cells, ratio 12.22, pins on their edges, clock pin at the middle
     - routed top
   * - flat timing (``scripts/flat_timing``)
     - not run: it reads the top's sign-off parasitics, which were not written
     - 

The lane's sign-off IR drop (0.329% at the virus power, routed) is higher than the own script's
0.199% at 1.25 times that power on the placed lane, which has no routing and takes the flat virus run's
cell power; the sign-off figure is the one that counts.
