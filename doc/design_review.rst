Shuksan-CE design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown with a
failing case, and the specification now carries its fix. The bench runs are
those of ``tb/shuksan_ce_tb.sv``, named by their ``+test`` argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With c(2m) = c(2m+1) = 0 the reference is (1 + j) / sqrt(2). No sign
       change or I/Q swap of the tone removes it, so every estimate comes out
       rotated by 45 degrees.
     - high
     - Despreading with one adder per component, I' = aI + bQ and Q' = aQ
       - bI, into 13 bits, with the sqrt(2) gain taken into the scaling and
       the model.
     - Model tests ``test_estimates_match_channel`` and
       ``test_rotated_reference_is_caught``; every bench run compares each
       estimate with the model.
   * - D2
     - est_ready falls for one cycle mid-stream. The registered ready
       reaches a partition several cycles later, while more words are in
       flight than a two-entry skid holds.
     - high
     - Credit-based ``rd_`` stream, a 16-word FIFO ahead of the
       interpolator, and the ``ce_out`` skid at the output.
     - Bench run ``stalls``.
   * - D3
     - At a band edge one tone needs two coefficient sets from a 64-bit
       single-port table in one cycle, so the interpolator stalls.
     - medium
     - All sets of the class are loaded into registers after the class
       decision, and the table is never read during a stream.
     - Bench run ``workload`` (both edges of both combs); model tests
       ``test_interpolator_band_edges`` and ``test_taps`` at TAPS 4, 6 and 8.
   * - D4
     - With ports 2 and 3 unused their results hold I1 and W for ever, and
       with port 0 disabled S5 never starts.
     - high
     - A disabled port's forward transform is skipped and its bank released
       at once.
     - Bench run ``enables``.
   * - D5
     - Under sustained load a symbol is always in flight, so a port disable
       or a table swap skips owed streams or mixes two tables in a stream.
     - high
     - Two-slot symbol context latched at ``tone_start``. A swap sets the
       next context's select, and a write to a table in use is refused.
     - Bench run ``registers``.
   * - D6
     - Asynchronous clock groups leave the handshake paths and raw resets
       without a bound.
     - high
     - No clock groups. Every crossing and raw reset has
       ``set_max_delay -ignore_clock_latency 7.0`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` at both levels in CI (``make ci``).
   * - D7
     - A reset of one clock domain alone breaks the register handshake in
       four ways (stale read data, a spurious write, an access waiting for
       ever, a node released mid-packet).
     - high
     - Each domain's reset also resets the other half of the handshake. The
       node answers with an error while the core is in reset, resets last at
       least four ring cycles, and packets are separated by an idle cycle.
     - Bench run ``resets``.
   * - D8
     - An antenna with 455 tones, or an early ``tone_start``, leaves its
       ingest open, and every later symbol is dropped.
     - medium
     - The top decides acceptance once for all partitions. A new header, a
       span over 5,000 cycles or a stray tone closes the ingest, discards
       it and sets a sticky flag.
     - Bench run ``broken``.
   * - D9
     - With ``tone_start`` beside the first tone, tones 0 to 8 use a stale
       reference, and a carrier away from common resource block 0 needs a
       sequence offset that a fixed jump cannot reach.
     - medium
     - The header leads each antenna's first tone by at least 16 cycles,
       and the jump takes the ``CRB_OFFSET`` register.
     - Bench run ``broken`` (leads of 15 and 16); model tests
       ``test_gold_matches_lfsr`` and ``test_wrong_carrier_offset_is_caught``.
   * - D10
     - The coefficient macros cannot turn sideways in a 330 um strip, and
       the stated die height leaves no room for the partitions' margins.
     - low
     - Macros stacked R0 over MX with pins facing a shared channel, and the
       die derived from the partitions' die sizes.
     - ``make floorplan-check`` and the placed top.

Findings from the second review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One antenna misses a tone. The other three start their transforms,
       stream port 0, and then wait for the fourth for ever, so every later
       symbol is refused.
     - high
     - A symbol is committed, and S1 starts, only when all four ingests
       are complete. Otherwise it is discarded on all four before any
       estimate leaves.
     - Bench run ``broken`` (short symbol on one antenna).
   * - R2
     - After a long ``est_ready`` stall at the end of a symbol, the next
       symbol's class decision reloads the coefficient registers while the
       last stream of the previous symbol is still being filtered.
     - high
     - A symbol's coefficients are loaded only after the interpolator has
       finished the previous symbol's last estimate.
     - Bench run ``coefficients``, which holds each symbol's last stream
       until the next symbol's class is decided.
   * - R3
     - A register response has no safe place on a ring that has no ready,
       if the master sends more packets while a request is outstanding.
     - medium
     - The ring carries one request at a time, and the master waits for
       the response before sending any packet.
     - Bench run ``ring``.
