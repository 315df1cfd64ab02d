R22 Top with the replaced-header mend, hold left to the routed repair
=====================================================================

R22 builds the top at commit ``12d6fb5``, the first with review row D15's
mend in ``ce_sched_ingest``, at twelve threads on R21p's partition build,
copied, whose DEF and netlist have R19p's checksums. The commit also
changed two things in the top's flow. The global-route stage repaired setup
alone and left hold to the routed repair, since R19's global route had put
``u_ant1``'s clock 1.6 ns late at the fast corner and its hold repair had
strung delay cells on 208 of that partition's inputs. And the routed
repair's stage gave the drivers of partition inputs more than 500 um away a
stronger master, since R19b's full route had lengthened three such nets
into ``u_ant2`` over the capacitance and slew limits.

The partition's sign-off ran on three jobs beside the top's build and
passed. Its rtl check passed this time, after 7,715 seconds. The lock
check, not applicable in that run since the run's folder had no copy of
the lock, passed in a run of its own.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 7715 s
   figures: ... power_mw=14.992 period_ns=7.142 setup_slack_ns=0.43541 hold_slack_ns=0.058802 ...
   SIGNOFF PASS ce_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s

Route and first repair stage
----------------------------

Without its hold repair the global-route stage took 5 minutes, where
R19's took 44, and it ended at -0.018 ns of setup on its own parasitics.
The first detailed route ended with 3 violations and 118 nets over the
antenna rule. The first routed repair stage then read -0.24 ns of setup
and -0.41 ns of hold on its extraction. It gave 223 drivers a stronger
master (216 sg13g2_sdfrbpq_1 flops and 15 buffers), added 449 antenna
diodes, and put hold cells on 143 endpoints, 123 of them delay cells.

.. code-block:: text

   worst slack max -0.24
   worst slack min -0.41
   [INFO FLW-0867] 223 drivers to a stronger master, on 280 partition input pins over 500 um away
   [INFO FLW-0846] 449 antenna diodes added
   [INFO RSZ-0046] Found 143 endpoints with hold violations.
   [INFO FLW-0825] 256 cells added or resized
   total displacement      27641.6 u
   max displacement          378.4 u

The strip has no free sites near the registers beside the partitions'
pins, so the legalization moved the stage's 256 new and resized cells
27.6 mm in all and up to 378 um, where R19's first stage moved its 322 by
2.5 mm. The full route of 58,814 nets fell from 16,057 violations to 1,113
in three iterations and then stalled. It still held 330 after its 20th
iteration, where R19's first stage held one.

A copy of the same stage without the stronger drivers, stopped before its
detailed route, added 259 diodes. The resized cells leave their old wires open, and
the antenna repair, which runs on the routes that the stage starts from,
read those wires as floating gates. The displacement was the same without
them (27.6 mm), so it comes from the hold cells.

Fix
---

Commit ``6daa1c7`` gives hold repair back to the global-route stage and
gives the long partition inputs their stronger drivers at the placement's
resize stage, before any route. On R22's global placement that step
resized 264 drivers, and the detailed placement after it moved cells by
143.3 mm in all, against 143.5 mm without it, with the same setup result.

Before and after
----------------

Figures are the flow's own, at the first routed repair stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19, first stage
     - R22, first stage
   * - Global-route stage
     - 44 minutes, hold repaired
     - 5 minutes, setup only
   * - Setup and hold read by the stage (ns)
     - -1.60, -0.09
     - -0.24, -0.41
   * - Hold endpoints repaired in the stage
     - 66
     - 143
   * - Antenna diodes added
     - 246
     - 449
   * - Displacement of new and resized cells
     - 2.5 mm
     - 27.6 mm, up to 378 um
   * - Violations after the full route's last iteration
     - 1
     - 330

What failed or went unchecked
-----------------------------

R22 was stopped in the stage's next route, after 76 further diodes, at
312 violations in its 16th iteration. Its top was not signed off, and no
sign-off check ran on it. The change
of commit ``6daa1c7`` has run only through the placement, on R22's global
placement and in CI. Whether the stronger drivers keep the long nets into
the partitions within the electrical limits after the full routes is not
known.
