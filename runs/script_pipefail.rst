Rate-change script exit 141 in a passing run
============================================

A clean ``make signoff SIGNOFF_FLAGS=--release`` of commit ``4fc021f``
gave SIGNOFF PASS for ``dtc_antenna``, ``cresco_dtc`` and
``cresco_dtc_eco`` and passed every project script but one, so it ended in
``make signoff: FAIL`` after 67 minutes. The failing step was the timed
rate-change run of release 1.3's top at the slow corner
(``build/release_1_3/checks/rate_change/sdf/slow``), whose simulation had
passed::

    PULSE PASS
    [tchk] timing checks (report-only, unit 1ps): 1242 violation(s) on 617 instance(s)
    rate_change: timing-check violations by register, not judged
    496 cresco_dtc_tb.dut.u_adc_capture.lane_data $setup
    ...
    8 cresco_dtc_tb.dut.u_ant3.u_load_receiver.g_lane[0].active_coefficients $setup
    make[4]: *** [scripts/rate_change.mk:65: rate-change-sdf-slow] Error 141
    make[3]: *** [scripts/rate_change.mk:70: rate-change-sdf] Error 1
    make[2]: *** [eco/eco.mk:171: eco-checks] Error 2

The shortest phases were those of the README (3.551 ns at the switch,
3.562 ns at the ``lane_clk`` pins), and the fast corner and release 1.2's
two corners passed. The release run of ``99865ea`` had passed the same
step.

Cause
-----

Exit status 141 is 128 + SIGPIPE. The project's shell scripts run under
``set -euo pipefail``, and the rate-change script ends its report with a
summary of the timing-check violations by register::

    awk '...' timing_checks.txt | sort -rn | head -12

``head`` exits once it has written its twelve lines. If ``sort`` still has
output to write at that moment, it is killed by SIGPIPE, and
``pipefail`` makes the pipeline, and so the script, fail with 141. Whether
``sort`` has finished its writes first depends on the length of its output
and on scheduling, so the status did not depend on the data alone. The
slow run's report has 1,242 violations, which the summary groups into 188
lines.

We reproduced it outside the flow on the same report, with 14 copies of
the summary pipeline side by side, 300 times each (a variant of the awk
step that keeps the bit index in the register name, which lengthens the
output to about 1,240 lines):

.. list-table::
   :header-rows: 1

   * - last reader
     - pipelines
     - failed with 141
   * - ``head -12``
     - 2,100
     - 734
   * - ``awk 'NR <= 12'`` (reads its whole input)
     - 2,100
     - 0

The same pattern stood in ``echo "$others" | head -5`` in the rate-change
and clock-pause scripts, in ``grep ... | head -N`` summaries of the
bench, scan-flush, four-state, test-exit and clock-pause scripts, and in
the timing-session script's list of warnings. A search of the shell
scripts (``tools/``, ``flow/stamp.sh``, ``.ci/run``), the make files and
the Python scripts for a pipeline that ends in ``head``, ``grep -q``,
``grep -m``, ``sed ...q`` or ``awk ...exit`` found no other. Make's
recipes run without ``pipefail``.

Fix
---

Every such summary now ends in ``awk 'NR <= N'``, which prints the first
N lines and reads the rest, so no writer is cut off; a summary of a shell
variable reads it from a here-string. The status of each script again
depends only on what it checks: a failing simulation, a missing report,
an unparsed line or a missing ``PULSE PASS`` still fail it, as before.
The design, its layouts and ``runs/signoff.csv`` do not change, and
``make check-release-1.2`` and ``make check-release-1.3`` hold.

The release 1.3 partition's links in ``build/release_1_3/dtc_antenna``
were absolute paths of the checkout that built them, so a moved checkout
lost them. They are relative now.

Runs after the fix
------------------

* The rate-change script on release 1.3's slow SDF, as ``make
  rate-change-sdf-slow`` runs it on the ECO top
  (``tools/rate_change.sh --sdf max:build/release_1_3/checks/rate_change/sdf/cresco_dtc.slow.sdf``
  with release 1.3's timed netlists), ten times, three at a time: all ten
  passed (exit 0), each with ``PULSE PASS``, 3.551 ns at the switch, the
  report's 1,242 violations summarized, 70 to 85 s a run.
* On a bad input, the same script with release 1.3's fast SDF in which
  the fall of the buffer that drives ``u_ant2``'s ``lane_clk`` is made
  0.3 ns later (``tests/faults/sdf_fault.py late-fall``, the fault of
  ``make rate-change-sdf-faults``): short low phases of 3.258 ns at
  ``u_ant2`` and ``u_ant3``, no ``PULSE PASS``, ``rate_change: FAIL``,
  exit 1.
* ``make signoff SIGNOFF_FLAGS=--release`` at commit ``b2deaf6`` (the fix,
  the relative links and the new ``check-release-1.3``) on an empty build
  folder: SIGNOFF PASS for ``dtc_antenna`` (31 checks), ``cresco_dtc`` (32)
  and ``cresco_dtc_eco`` (32), every project script passed on both
  releases' layouts, and the run ended in ``make signoff: every level and
  script passed`` after 67 minutes. Its four timed rate-change runs and the
  clock-pause, test-exit and timed-reset runs all passed, and
  ``check-release-1.2`` and ``check-release-1.3`` found both releases byte
  for byte (the GDS files but for the dates of their records).
