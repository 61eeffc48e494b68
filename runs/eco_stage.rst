=====================================
ECO stage on the routed database
=====================================

The first full pass repaired hold only in the flow, against the flow SDC with
the slow and fast corners loaded together, and nothing repaired the routed
database. Sign-off then found hold misses at FF in func and bist (-12.8 ps on
the kernel-store wd_in pins), at TT in shift and capture (-76.4 ps at the
register port) and 60 slew pins at SS (signoff-kg2-1).

The ECO stage (``eco/``, make target ``5_4_eco.odb``, whose result becomes
``5_route.odb``) works on the filled, routed database:

- ``eco/extract.tcl`` extracts the routed database with the platform's RC
  rules and via resistances.
- ``eco/repair.tcl`` runs once for each mode and corner, one corner a
  session, with that mode's own sign-off SDC. The first session (func at SS)
  repairs slew and capacitance with a 10% margin and splits nets whose far
  loads break the slew limit. Every session puts up to four HB1 delay cells
  beside each fakeram input short of 8 ps of hold, so the shared write-data
  nets keep their setup, and then runs ``repair_timing -hold`` to 8 ps. New
  and resized cells are legalized with the others locked, and the wires of
  every net whose pins changed or moved are destroyed.
- ``eco/route.tcl`` routes those nets from new guides, repairs antennas,
  places fill and connects the supplies.
- ``make eco-report`` extracts the result and reports setup, hold, slew and
  capacitance in every mode at SS, TT and FF, and ``eco/markers.py`` fails
  on any routing marker that the ECO added to the detailed route's own.
  ``make eco-selftest`` shows both failing on a bad input.

The sessions run in the order SS func, then FF, TT and SS for each mode,
because hold is worst at FF.

Run rel
=======

Run rel (commit 5802bd6, from a clean checkout) took 47 minutes for the
stage, 23 of them in the twelve repair sessions and 24 in the detailed route,
which ended with no violation and no antenna fault. The sessions printed
(worst slack in ps from the ECO's own extraction, with the nets that earlier
sessions changed estimated from placement):

.. list-table::
   :header-rows: 1

   * - session
     - hold before
     - hold after
     - setup after
     - cells added or changed
   * - func SS
     - +18.1
     - +18.1
     - +20.9
     - 4 (slew and capacitance)
   * - func FF
     - -12.1
     - +8.0
     - +198.1
     - 147 delay cells at macro inputs, 55 hold buffers
   * - shift FF
     - -0.7
     - +8.0
     - +644.7
     - 5 hold buffers
   * - shift SS
     - +7.2
     - +8.3
     - +602.1
     - 1 hold buffer
   * - the other eight
     - +8.0 or more
     - unchanged
     - bist SS -5.0, the rest positive
     - none

The bist figure of -5.0 ps at SS is an estimate over the 420 changed nets.
Sign-off ``slack`` on the routed, extracted result passed every setup and hold
item in every mode at SS, TT and FF, so the four hold rows of the first pass
were removed from signoff/pending. The repair left two slew pins, which
sign-off reads at 0.3597 ns against 0.32 ns at SS:
``u_kg_array/g_row[0].g_col[2].g_chan[1].u_mac/hold[17]$_DFFE_PP_/SI`` and
the hold buffer ``hold10642`` that drives it. The ECO's own extraction saw
them under the limit with its 10% margin, so its figure and sign-off's differ
by more than that on this net. That stays open.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-kg2-1
     - rel
   * - worst hold, all modes and corners
     - -76.4 ps (TT, shift and capture)
     - met (sign-off ``slack``, 72 of 76 items, the four misses being the
       stale pending rows)
   * - slew pins over 0.32 ns at SS
     - 60
     - 2
   * - routing markers
     - 2 (M4 spacing at the line-buffer seam)
     - 0

``make eco-report`` on the result of run rel (its own extraction, one mode
and corner a session) agreed with sign-off's figures and failed on the two
slew pins, as it should:

.. code-block:: text

   corner  mode     setup   hold  setup_misses  hold_misses  slew_pins  cap_pins
   SS      func       4.1   27.1             0            0          2         0
   SS      shift    602.1    8.2             0            0          2         0
   SS      capture  605.4    8.2             0            0          2         0
   SS      bist       4.1   27.1             0            0          2         0
   TT      func     143.7   15.6             0            0          0         0
   TT      shift    631.4   10.1             0            0          0         0
   TT      capture  677.7   10.1             0            0          0         0
   TT      bist     143.7   15.6             0            0          0         0
   FF      func     197.7    5.1             0            0          0         0
   FF      shift    644.7    5.1             0            0          0         0
   FF      capture  712.0    5.1             0            0          0         0
   FF      bist     197.7    5.1             0            0          0         0
   markers: 0 after the ECO, 0 in the routed stage, 0 new

The two slew pins were on the net of a flow hold buffer that the later hold
sessions changed, after the only slew repair had run in the first session.
Every session at SS now repairs slew and capacitance (commit b189d20), so the
last one follows every hold repair. That has not been run yet.
``make eco-selftest`` failed the report on a 10,000 ps slack limit and the
marker count on a report with one added short, as intended.

Run rel5: a pin without access point
====================================

In run rel5 (commit 712070b) the ECO route stopped six minutes into its
first pass::

    Completing 30% with 136 violations.
    [ERROR DRT-1231] Pin u_template_store/pf_q\[82\]$_DFFE_PP_/SE does not have access point
    Error: route.tcl, 8 DRT-1231

The pin is the scan enable of a template-store flop on net7296, a net that
no repair session changed. The twelve sessions had added or changed 133
cells (88 in func at FF, 29 of them delay cells at macro inputs).

A first retry inside the same session destroyed net7296's wires and ran the
router again. It no longer stopped, but it ended with the same 136 markers
(100 shorts), and its later passes took no time over them. The aborted pass
had left its partial wires in the database, and the router treated those
wires as already routed.

The route now runs in a fresh session each time (``eco/route.tcl``, three
attempts at most from the Makefile). On DRT-1231 it writes the pins to a file
and stops. The next attempt reads the last repair session's database again,
destroys the wires of those pins' nets, and routes. Run by hand on rel5's
repaired database with the one pin listed, the second attempt routed clean
in 24 minutes::

    [INFO FLW-0961] Pin u_template_store/pf_q\[82\]$_DFFE_PP_/SE had no access point: wires of net7296 destroyed
    [INFO DRT-0199]   Number of violations = 508.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

rel5's sign-off ran on the database of the in-session retry. Its
``routing`` check passed there (6 of 6 items, no short in its own tile
checks and an empty violations list), although the router's report of that
retry listed 100 shorts, so the two do not agree on that database. We have
not traced which is right. The fixed stage has no marker in the router's
report, so a full run of the current commit, which has not been made yet,
will judge the stage without that question.
