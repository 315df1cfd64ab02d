Runs
====

One row for each run that decided something. Timing is at the slow corner
with 5% derates and 0.2 ns of setup uncertainty, and hold at the fast
corner. Before the clock tree the clocks are ideal and hold is not judged.
Routed figures are sign-off's, on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 12 10 10 10 18

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow, DRC
     - Area
   * - R01
     - both
     - synthesis, TAPS 6 then 4
     -
     -
     -
     -
     - 13,707 and 50,395 cells
   * - R02
     - ``ce_antenna``
     - detailed placement
     - -0.10
     - -0.38
     - not judged
     - not run
     - 1,330.56 x 680.40 um, 58%
   * - R03a
     - ``shuksan_ce``
     - detailed placement, TAPS 6
     - -4.06
     - -54.14
     - not judged
     - not run
     - 2,711.52 x 2,101.68 um
   * - R03b
     - ``shuksan_ce``
     - detailed placement, TAPS 4, estimator pipelined
     - -1.45
     - -11.62
     - not judged
     - not run
     - 2,711.52 x 2,101.68 um
   * - R03c
     - ``shuksan_ce``
     - detailed placement, small modules flattened, tap repeater
     - -1.26
     - -3.37
     - not judged
     - not run
     - 2,711.52 x 1,924.02 um
   * - R03d
     - ``shuksan_ce``
     - detailed placement, lane magnitudes registered
     - -3.06
     - -21.53
     - not judged
     - not run
     - 2,711.52 x 1,927.80 um
   * - R04
     - sky130 reference
     - synthesis at 90 MHz, ss 1.60 V 100 C
     - +3.779 (estimate)
     - 0
     - not judged
     - not run
     - 136,352 cells, 890,721 um2
   * - R05a
     - ``ce_antenna``
     - routed, first sign-off
     - -0.622
     -
     - -0.056
     - 0 overflow after 123, DRC clean
     - 59.7%
   * - R05b
     - ``ce_antenna``
     - routed with the ECO
     - -0.304
     -
     - met
     - 9,800 minimum-area markers
     -
   * - R06a
     - ``shuksan_ce``
     - global route, 800 um estimator region
     - -0.615 at the tree
     -
     - met
     - 40,189 overflow
     - 2,711.52 x 1,927.80 um
   * - R06b
     - ``shuksan_ce``
     - clock tree, global route stopped
     - -0.681 at the tree
     - -2.2
     - met
     - 12,252 to 17,705 overflow
     - 2,711.52 x 1,927.80 um
   * - R05c
     - ``ce_antenna``
     - routed, two ECO rounds
     - -0.226
     -
     - met
     - not reached
     -
   * - R05d
     - ``ce_antenna``
     - routed, ECO with margins, full sign-off
     - -0.037
     - -0.051
     - +0.076
     - DRC clean
     - 60.1%, 229,797 um2 of cells
   * - R07a
     - ``shuksan_ce``
     - global route, TopMetal1 opened over the partitions
     - -0.491 at the tree
     -
     - met
     - 999 overflow
     - 2,714.40 x 1,927.80 um
   * - R07c
     - ``shuksan_ce``
     - global route, no rows beside the partitions
     - -0.004 at the tree
     -
     - met
     - 23 overflow
     - 2,714.40 x 1,927.80 um
   * - R07e
     - ``shuksan_ce``
     - global route, 60 um horizontal channel
     - +0.001 at the tree
     - 0.0
     - met
     - no overflow
     - 2,714.40 x 1,958.04 um
   * - R08
     - ``ce_antenna``
     - routed, three ECO rounds, full sign-off passes
     - +0.032
     - 0.0
     - +0.072
     - DRC clean
     - 60.1%, 229,910 um2 of cells
   * - R07l
     - ``shuksan_ce``
     - detailed route, stalled
     - +0.001 at the tree
     -
     - met
     - 635 violations over the upper table
     - 2,714.40 x 1,958.04 um
   * - R07m
     - ``shuksan_ce``
     - tree, rows over the table cut before placement
     - -2.024 at the tree
     -
     - met
     - not run
     - 2,714.40 x 1,958.04 um
   * - R07n
     - ``shuksan_ce``
     - global route, two TopMetal1 tracks over the tables
     - +0.001 at the tree
     -
     - met
     - 394 overflow
     - 2,714.40 x 1,958.04 um
   * - R07o
     - ``shuksan_ce``
     - detailed placement, cut after global placement or not
     - -1.04 either way
     -
     - not judged
     - not run
     - 2,714.40 x 1,958.04 um
   * - R09
     - ``ce_antenna``
     - routed from a clean checkout, sign-off 28 of 29
     - -0.062
     - -0.113
     - +0.038
     - DRC clean
     - 60.0%, 228,497 um2 of cells
   * - R09
     - ``shuksan_ce``
     - routed from a clean checkout, no routed ECO round, no fill
     - -2.977
     - -122.9
     - -0.144
     - 4 TopMetal1 violations
     - 64.6% of the die less the partitions
   * - R10b
     - ``shuksan_ce``
     - global route from R09's tree, the stage's repairs on
     - -4.158 at global route
     - -170.7
     - -0.004 at global route
     - overflow left to the detailed router
     - legalization moved cells up to 439 um
   * - R10c
     - ``shuksan_ce``
     - as R10b with a second round of repairs, detailed route stopped
     - -4.913 at global route
     - -56.1
     - +0.043 at global route
     - 1,662 cells over capacity; 11,767 violations after five iterations
     - legalization moved cells up to 460 um
   * - R10p
     - ``ce_antenna``
     - ECO again from R09's global route, setup margin 0.35 ns
     - +0.135
     - 0.0
     - +0.060
     - 2 slew pins over
     - not measured
   * - R10q
     - ``ce_antenna``
     - as R10p with a fourth ECO round
     - +0.047
     - 0.0
     - +0.060
     - one output buffer at 301.3 fF against 300
     - not measured
   * - R11a
     - ``shuksan_ce``
     - strip sized at 45%, the global-route stage's repairs in two rounds,
       detailed route stopped
     - -0.094 at global route
     - -0.4
     - +0.080 at global route
     - no overflow; 3,040 TopMetal1 violations after nine iterations
     - 58.8% at global placement; legalization moved cells up to 45 um
   * - R11b
     - ``shuksan_ce``
     - global route from R11a's tree with TopMetal1 tracks 3.28 um apart
     - -0.157 at global route
     - -1.2
     - +0.001 at global route
     - no overflow
     - not measured
   * - R11p
     - ``ce_antenna``
     - ECO again from R09's global route, setup margin 0.35 ns, final
       electrical repair
     - +0.161
     - 0.0
     - +0.056
     - DRC clean; SIGNOFF PASS
     - 60.0%, 228,812 um2 of cells
   * - R11
     - ``shuksan_ce``
     - routed with GDS; strip sized at 45%, the global-route stage's
       repairs, TopMetal1 tracks 3.28 um apart
     - -1.158
     - -24.6
     - -0.035
     - 4 TopMetal1 faults in sign-off's routing check, 3 in its DRC
     - 57.2% of the die less the partitions
   * - R12a to R12i
     - ``shuksan_ce``
     - global placement with an interpolator region, on placed partition
       views
     - not reached
     -
     - not judged
     - repair stopped (RSZ-2008) or placement diverged
     - 2,908.80 x 1,885.80 um
   * - R12j
     - ``shuksan_ce``
     - detailed placement, interpolator region only
     - -3.370
     - -48.65
     - not judged
     - not run
     - 2,908.80 x 1,885.80 um
   * - R12k
     - ``shuksan_ce``
     - detailed placement, estimator region under the central channel only
     - -1.522
     - -12.26
     - not judged
     - not run
     - 2,908.80 x 1,885.80 um
   * - R12p
     - ``ce_antenna``
     - routed with GDS on the second outline, 2.3:1, input diodes
     - +0.345
     - 0.0
     - +0.079
     - DRC clean; SIGNOFF PASS
     - 1,429.44 x 635.04 um, 228,400 um2 of cells
   * - R12
     - ``shuksan_ce``
     - routed with GDS on the second outline, kept pin registers, routed
       repair
     - -1.143
     - -25.68
     - -0.020
     - 3 TopMetal1 shorts in sign-off's routing check; DRC not run
     - 2,908.80 x 1,886.22 um, 1.54:1
   * - R13p
     - ``ce_antenna``
     - routed with GDS, outputs constrained at 0.35 pF
     - +0.414
     - 0.0
     - +0.062
     - DRC clean; SIGNOFF PASS
     - 1,429.44 x 635.04 um, 229,587 um2 of cells
   * - R13, global route attempts 1 to 3
     - ``shuksan_ce``
     - global route with larger shares on Metal2, Metal3 and above
     - -1.600 at global route (attempt 3)
     -
     - +0.074
     - 29 to 224 overflowing cells, or capacities misread (attempt 2)
     - 2,908.80 x 1,897.56 um
   * - R13
     - ``shuksan_ce``
     - routed with GDS; interpolator register copies, TopMetal1 tracks on
       the straps, Metal2 0.65 and Metal3 0.3
     - -0.349
     - -0.50
     - met
     - 0 overflow; routing check and LVS clean; DRC not run
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R14p
     - ``ce_antenna``
     - routed with GDS, input diodes kept on the port nets
     - +0.420
     - 0.0
     - +0.069
     - DRC clean; SIGNOFF FAIL, one capacitance pin at 302.2 fF
     - 1,429.44 x 635.04 um, 227,920 um2 of cells
   * - R14
     - ``shuksan_ce``
     - routed with GDS on R13p's views; routed repair at the maximum
       capacitance with repeaters and delay cells
     - -0.174
     - -0.40
     - +0.027
     - 0 overflow; 6 Metal3 spacing faults left by the router at the west
       edge
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R15p
     - ``ce_antenna``
     - routed with GDS, repairs at the maximum capacitance
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF FAIL, rtl check with 13 registers unpartnered;
       SIGNOFF PASS in a third run on the same files
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R15
     - ``shuksan_ce``
     - routed repair in passes on R14p's views; stopped in the route stage
     - -0.20 before the repair
     -
     - -0.41 before the repair
     - 201 violations after the repair's reroutes, TopMetal1 shorts over
       the partitions
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R16
     - ``shuksan_ce``
     - routed with GDS on R15p's views; routed repair in two passes, each
       with a full route
     - -0.738
     - -4.56
     - +0.003
     - every route ended with 0 violations; LVS clean; DRC not finished
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R16b
     - ``shuksan_ce``
     - one more pass of the routed repair on R16, fanout limit 12 and setup
       sized after the electrical repair; sign-off's timing alone
     - -0.111
     - -0.11
     - +0.012
     - full route ended with 0 violations; no slew, capacitance or fanout
       miss
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R16c
     - ``shuksan_ce``
     - two passes of the routed repair on R16b, setup counted from 0.4 ns,
       channel strap moved
     - +0.211
     - 0.0
     - +0.005
     - every route ended with 0 violations; DRC (main decks) and LVS
       clean; no electrical miss; SIGNOFF PASS
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R16d
     - ``shuksan_ce``
     - as R16c with setup counted from 0.2 ns
     - +0.040
     - 0.0
     - +0.006
     - 2 slew pins at the coefficient tables, 0.699 ns against 0.5952 ns;
       DRC 3 M2.b and 4 M4.a markers, none after ``make drc-patch``; LVS
       clean
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R16e
     - ``shuksan_ce``
     - one more pass on R16d, read back from disk; sign-off's timing,
       electrical and DRC checks alone
     - +0.193
     - 0.0
     - +0.007
     - no electrical miss; DRC (main decks) clean
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R16f
     - ``shuksan_ce``
     - one more pass on R16c with the driver of a scan input to ``u_ant2``
       upsized for flat timing
     - +0.227
     - 0.0
     - +0.002
     - every route ended with 0 violations; DRC (main decks) and LVS
       clean; no electrical miss; flat timing met; SIGNOFF PASS
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R17p
     - ``ce_antenna``
     - release run from a clean checkout, eight threads; databases
       identical to R15p's
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R17
     - ``shuksan_ce``
     - release run from a clean checkout, eight threads; stopped in the
       route stage's second repair pass
     - +0.06 before the second pass, in the stage's session
     -
     - +0.03 before the second pass, in the stage's session
     - 8 and 32 violations after the passes' full routes, TopMetal1
       shorts over ``u_ant0``
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R18p
     - ``ce_antenna``
     - release run from a clean checkout, twelve threads; DEF, netlist
       and GDS records identical to R17p's
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R18
     - ``shuksan_ce``
     - release run from a clean checkout, twelve threads; routed repair
       as two stages from disk
     - +0.078
     - 0.0
     - +0.005
     - every route ended with 0 violations; DRC (main decks) and LVS
       clean; 2 SRAM data pins over the slew limit (0.697 ns against
       0.595 ns); flat timing met; SIGNOFF FAIL
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R18a
     - ``shuksan_ce``
     - one scripted routed-repair stage on R18's database with the
       driver of the slow SRAM data net upsized
     - +0.293
     - 0.0
     - +0.005
     - every route ended with 0 violations; DRC (main decks) and LVS
       clean; no electrical miss; flat timing met; SIGNOFF PASS
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R19p
     - ``ce_antenna``
     - release run from a clean checkout with the mended top RTL, twelve
       threads; DEF and netlist identical to R18p's
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R19
     - ``shuksan_ce``
     - release run with the mended top RTL, twelve threads; stopped in the
       first routed repair stage on a pattern of the new margin pass
     - -1.60 before the stage, +0.400 after its sizing, on the flow's
       extraction
     -
     - -0.09 before the stage, on the flow's extraction
     - first route left 1 violation; not signed off
     - 2,908.80 x 1,897.56 um, 1.53:1, 52,273 cells at synthesis
   * - R19a
     - ``shuksan_ce``
     - one routed-repair stage on R19's database with the margin pass
       mended
     - -0.674
     - -1.983
     - +0.005
     - router's 2 Metal3 spacing marks of ``scan_out[17]``, not marked by
       sign-off; DRC (main decks) and LVS clean; 4 pins over the
       capacitance limit; SIGNOFF FAIL
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R19b
     - ``shuksan_ce``
     - one routed-repair stage on R19's database with hold cells on paths
       within the setup margin made buffers (609 cells)
     - +0.058
     - 0.0
     - -0.002 at one input
     - router's 2 Metal3 spacing marks of ``scan_out[17]``, not marked by
       sign-off; DRC (main decks) and LVS clean; 3 pins over the
       capacitance limit and 6 over the slew limit; SIGNOFF FAIL
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R21p
     - ``ce_antenna``
     - release run from a clean checkout at commit ``7c5012b``, twelve
       threads; DEF and netlist identical to R19p's
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF FAIL on the rtl check alone, which passes alone
       on the same files
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R21
     - ``shuksan_ce``
     - release run at commit ``7c5012b``, twelve threads; stopped in the
       first routed repair stage, whose log matched R19b's
     - -1.60 before the stage, on the flow's extraction
     -
     - -0.09 before the stage, on the flow's extraction
     - first route left 1 violation; not signed off
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R19c
     - ``shuksan_ce``
     - a second routed-repair stage on R19b's database
     - -0.089
     - -0.461
     - +0.017
     - router's 2 Metal3 spacing marks of ``scan_out[17]``; 1 pin over
       the capacitance limit; only sign-off's slack and electrical checks
       run
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R22p
     - ``ce_antenna``
     - R21p's build signed off again with the RTL of commit ``12d6fb5``,
       three jobs beside R22's top
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS, 29 checks passed, the lock alone
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R22
     - ``shuksan_ce``
     - commit ``12d6fb5``, twelve threads, hold left to the routed
       repair; first routed repair stage
     - -0.24 read by the stage, on the flow's extraction
     -
     - -0.41 read by the stage, on the flow's extraction
     - first route 3 violations; the stage's full route 330 after 20
       iterations; not signed off
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R23
     - ``shuksan_ce``
     - commit ``6daa1c7``, twelve threads, on R21p's build; both routed
       repair stages, the second finding nothing to repair
     - +0.198
     -
     - +0.015
     - first route 2 violations, the stage's route 2 marks of scan pins;
       SIGNOFF FAIL, 26 passed, on routing (minimum-area marks that the
       second stage's write dropped), DRC, and LVS and levels, since the
       partition was signed off in another folder
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R24p
     - ``ce_antenna``
     - release run from a clean checkout at commit ``ed87c39``, twelve
       threads; no TopMetal fill
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS, 30 checks passed
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R24
     - ``shuksan_ce``
     - release run at commit ``ed87c39``, twelve threads; the second
       routed repair stage left the database as it was
     - +0.198
     -
     - +0.015
     - SIGNOFF FAIL, 28 passed, on a Metal3 notch of ``scan_in[10]`` at
       its pin (routing and DRC) and on the record of R19b's figures
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R25p
     - ``ce_antenna``
     - release run from a clean checkout at commit ``f218119``, twelve
       threads; layout identical to R24p's
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS, 30 checks passed
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R25
     - ``shuksan_ce``
     - the same release run, with two rounds of notch patches after the
       routed repair, signed off at commit ``dc008fc``
     - +0.198
     -
     - +0.015
     - DRC and LVS clean, TopMetal and filler decks clean flat; SIGNOFF
       PASS, 31 checks passed; every own check passes
     - 2,908.80 x 1,897.56 um, 1.53:1
   * - R26p
     - ``ce_antenna``
     - release run from a clean checkout at commit ``6b2adf9``, twelve
       threads; layout identical to R25p's
     - +0.435
     - 0.0
     - +0.059
     - DRC clean; SIGNOFF PASS, 29 checks passed, lock not applicable in
       the clone
     - 1,429.44 x 635.04 um, 228,014 um2 of cells
   * - R26
     - ``shuksan_ce``
     - the same release run, at one commit from build to the own checks
     - +0.198
     -
     - +0.015
     - DRC and LVS clean, seam decks clean; SIGNOFF PASS, 30 checks
       passed, lock not applicable in the clone; every own check passes
     - 2,908.80 x 1,897.56 um, 1.53:1
