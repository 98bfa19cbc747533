=============
Design review
=============

1. Method
=========

The plan was reviewed against the requirements before any design work. The review
worked concrete cases through the plan step by step and recomputed its budgets, and
it reported only faults that it could show with a failing case. A second reading of
the plan later added the five cases of section 3. Each case below gives the fix that
the specification now carries and the test or run that covers it.

2. First review
===============

The cases of the first review are listed below, serious ones first.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A coefficient factor e^{+j pi k/4} advances the window by 64 chips, so data would be correlated as guard.
     - The factor is e^{-j pi k/4}, with k the natural bin index of each bit-reversed address.
     - model test ``test_guard_interval_leads_the_window``; bench (guard chips lead every window)
   * - R2
     - serious
     - The standard rotates every chip by j^n. Unremoved, a Ga128 correlator peaks at 44.7 instead of 128 and the guard correlation is zero.
     - j^-n removal by a chip index in the correlator (both phases) and in the front end (restarted at the field start and at each window).
     - model test ``test_r2_rotated_peak_needs_derotation``; every bench run uses rotated stimulus
   * - R3
     - serious
     - The estimation field starts in either chip slot of a FIFO word, so half the packets shift every block by one chip.
     - A one-chip regroup register on the core side puts field chip 0 and window chip 0 in slot 0.
     - bench run ``detect`` (both parities)
   * - R4
     - serious
     - A lattice that starts with the 64-chip delay cannot give both correlations.
     - corr_dly delays the rounded samples into a second six-stage lattice; Ga and Gb are the sum and difference of the two lattices.
     - model test ``test_r4_lattice_equals_direct_correlation``; bench via the estimation field
   * - R5
     - serious
     - The kit's fakeram models OR writes into old data, and its fakeregfile models have the wrong ports.
     - Own behavioural models of all four macro types, each with a short test.
     - ``make unit-macros``
   * - R6
     - serious
     - An adc reset alone sets the write pointer to 0 while the read side holds 13, so stale entries are read.
     - A reset of either side raises a clear request; both pointers stay at 0 until both sides acknowledge.
     - ``make unit-fifo``; bench runs ``adc_reset`` and ``core_reset``
   * - R7
     - serious
     - 40 ppm of timing drift moves a chip by a whole chip after 49 windows.
     - Drift from the carrier offset and the chip-to-carrier ratio; a window slip at half a chip and a linear phase ramp for the residual.
     - bench run ``drift``
   * - R8
     - serious
     - The controllers handled only the fall of scan_en, and a held scan_clk blocked the switch.
     - The state machine drives gate and switch in every transition, switching while scan_clk is held low.
     - ``make occ`` (one simulation per controller)
   * - R9
     - serious
     - A core reset during output leaves a partial block, and the valid outputs stay high for two edges.
     - The specification states that a block being output is cut and gives each valid output's two-edge fall.
     - bench run ``core_reset``
   * - R10
     - serious
     - A ring frame in the first cycle after the release loses two bytes and the third is taken as a header.
     - After reset the parser waits for ring_in_valid low.
     - bench run ``ring``
   * - R11
     - serious
     - At the plan's first densities the transform zones run at 70 to 77 % and the east end at 17.5 %.
     - Zones sized from their own cell and macro area at 54 %.
     - first placement run and the floorplan check
   * - R12
     - serious
     - Eight full-scale correlations reach 131,072, past 16 bits.
     - Each correlation is shifted right by 3 with rounding before the add.
     - model test ``test_full_scale_does_not_overflow``; bench run ``fullscale``
   * - M1
     - minor
     - corr_dly is not cleared, so the correlator reads stale samples for 32 words after a reset.
     - The correlator output is held invalid for 65 words after reset.
     - bench run ``adc_reset``
   * - M2
     - minor
     - The SRAM clock-to-output was quoted as derated.
     - The documents carry 240 ps and 55 ps, as estimates.
     - specification text
   * - M3
     - minor
     - Insertion through the core controller is estimated at 360 to 415 ps against 420 ps.
     - Controller at the register centroid, clock nets on M5 to M7 with a non-default rule.
     - first clock-tree run (not yet run)

3. Second review
================

The cases of the second reading are listed below. All five held for the plan, so
each changed the architecture before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Taps ahead of the detected peak were lost. A path one chip early (0.29 of the main tap for a quarter-chip offset) fell outside the response and leaked the next block into the window.
     - The field and every window start 16 chips before the position given by the peak, so taps 0 to 15 hold earlier paths.
     - bench run ``multipath``; model test ``test_impulse_ahead_of_peak``
   * - S2
     - serious
     - A two-path delay commutator fed x[2t], x[2t+1] needs two more 128-point lines at its last stage, and the inverse would deliver chips n and n+256 together.
     - Two-path delay feedback: even and odd points in separate single-path pipelines joined by one cross-lane butterfly.
     - model test ``test_round_trip``; ``make unit-fft``
   * - S3
     - serious
     - After j^-n removal the band edge lies at bin 128, so a ramp over k from -256 to 255 puts a quarter of the bins 90 degrees wrong at a quarter-chip drift.
     - The ramp uses k' = ((k + 384) mod 512) - 256, and the front end restarts its j^-n index at every window.
     - bench run ``drift``; model test ``test_ramp_index_places_physical_zero``
   * - S4
     - serious
     - A slip that repeats a chip needs two FIFO entries in one adc_clk cycle, so chips are lost.
     - Each chip crosses once, tagged; the core writes a repeated chip into both windows.
     - bench run ``drift``; ``make unit-regroup``
   * - S5
     - serious
     - Nothing ended a packet, so adc_detect never fell and the next packet was missed.
     - The detector ends a packet on low energy for a set time or on adc_valid low, lowers adc_detect and restarts.
     - bench run ``detect`` (two packets at different levels); run ``cut``

4. Changes during implementation
================================

Three changes to the architecture came from the first implementation. Each was
worked through against the full-rate schedule and the review's cases before it was
taken, and each is listed below with the case that forced it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - serious
     - A ping-pong pair of single-port block buffers can refill a macro only after its read ends. At the full rate that leaves no slack, and a first unit bench lost 2 of 30 windows.
     - The two macros are interleaved by word parity, so a read alternates between them and a write always finds the other macro free. A new window may fill the region being read, behind the read.
     - bench run ``fullrate``; ``make unit-regroup``
   * - I2
     - serious
     - The first synthesis gave 165,000 cells at W = 10, past the specification's size bar of 150,000.
     - Area round (run 001) and W = 8, the allowed width nearest the cell-count target (run 002).
     - runs 001 and 002
   * - I3
     - minor
     - The adc correlator's Gb128 output fed nothing, so synthesis removed its adders while the plan still showed two lattices.
     - One seven-stage lattice gives Ga128 only. The channel estimator keeps the complementary pair at chip rate.
     - model test ``test_r4_lattice_equals_direct_correlation``

5. Review of the spare plan
===========================

The spare plan of release 1.2 (design plan, section 7.3) was reviewed before the
release was placed, by working concrete cases through the plan and through the spare
stage's output on a trial: the stage run on release 1.0's global placement, followed
by the chain and design-rule stages and a legalization. The faults found are listed
below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - major
     - A group took an adc or ring flop only where one was needed to cover a register that nothing else covered. Group 031 had 375 adc registers within 20 um and no adc flop, and 11 of 34 groups in reach of adc registers had none.
     - A group holds a flop of every domain that has a register within 19 um of the flop's place after global placement.
     - spare stage log of run 017; ``make spares``
   * - P2
     - major
     - A metal-only fix cannot rewire a spare: OpenROAD stops on a connection to a dont_touch cell (ODB-0369, ODB-0370) or tie net (ODB-0372), and the plan did not say so.
     - The plan states that a fix first clears dont_touch on the spare it uses, that spare's tie nets and the ties it takes off, and leaves the others flagged.
     - design plan, section 7.3
   * - P3
     - minor
     - Every group had a core flop, so 21 core flops in the west had no core register within 20 um. They lengthened the core tree's reach by 69 um and made chain links of up to 107 um.
     - Core flops follow the same reach rule as the other domains.
     - spare stage log of run 017; ``make clock-figures``
   * - P4
     - minor
     - Design-rule repair upsized spare_032_ff_ring to SDFHx2, because it drove the long link to the next domain's lockup latch, and the wider flop overlapped its tie (DPL-0033).
     - The chain stage puts a domain's last register behind its spare flops (``SCAN_SPARES``), and the plan names the rule. The spare figures fail on any spare whose master changed.
     - trial's legalization with the rule: 0 of 3,954 spares moved or resized; ``make spares`` on run 017
   * - P5
     - minor
     - The clock controllers' 26 registers run on the free port clocks, off the chains, and no spare flop shared their clock.
     - Unscanned DFFHQNx1 spares on ``core_clk`` and ``adc_clk`` near those registers.
     - ``make spares`` on run 017 (reach of the core_clk and adc_clk domains)
   * - P6
     - minor
     - The plan said that synthesis maps to every spare cell, but it places no INVx2 or BUFx4. Repair adds both.
     - The plan's wording.
     - design plan, section 7.3

The cases that held on the trial are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Case
     - Result
     - Covered by
   * - Groups clear of taps, pin-channel blockages, SRAM halos and the M5 straps with their via stacks
     - no overlap in 130 groups of at most 3.024 x 1.35 um
     - trial; ``make spares`` (placement), sign-off placement
   * - Ties: one per data input, not shared, not floating, not on a rail, kept by the tie and design-rule repair
     - 2,627 ties on 2-pin dont_touch nets, none changed
     - trial's design-rule stage; ``make spares``
   * - Spare flops on their domain's ungated root net, chained among the domain's flops
     - every spare flop; chains 1,816 to 1,817 flops (0.06 %)
     - trial's chain stage; ``make fpcheck``, ``make scan-sim``
   * - Reach on release 1.0's routed placement, where registers moved up to 85.5 um after global placement
     - at most 16.97 um for a combinational type and 18.66 um for a flop of the register's domain
     - trial; ``make spares`` on run 017
   * - A 2:1 mux (ao22 and an inverter of one group) and a sticky flag (flop and aoi21 of one group)
     - within 17.04 um and 19.03 um of every register
     - trial
   * - Area against 2 % of the cell area
     - 291.5 um2, 1.41 % of release 1.1's 20,634.7 um2
     - trial; ``make spares`` on run 017
