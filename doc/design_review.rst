Millom-TXFFE design review
==========================

The plan was reviewed against the requirements before design work, by reviewers
who had no part in it. They worked concrete cases through it step by step (area
and pin counts against the floorplan, budgets across the boundary and the
corners, the clock and power plans and the design's own hazards) and reported
only faults that a failing case shows. A second review did the same on the
revised plan, and its cases are S1 to S5, with their fixes now in the interface
specification (doc/interface.rst). A serious finding gives wrong codes, data or
handshakes, and a minor one costs margin or flow effort.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Loading a profile as eight 32-bit register writes kept only the last
       slice, because the macros have no write mask. A target word lost its
       target and six regressors the same way.
     - serious
     - Each wide memory has a holding register. Slice writes fill it, the last
       slice commits the whole word, and reads return slices of the word that
       the read of slice 0 captured.
     - test=registers, test=profiles
   * - R2
     - With a sweep on pin 0 and a switch from profile 3 to 7, the next update
       overwrote the taps of profile 7 with taps tracking profile 3. The engine
       had no seed either, and its first update zeroed the taps.
     - serious
     - The engine adapts one named profile of one pin and seeds its accumulators
       from it. Updates carry pin and profile, the pair drops those for a
       profile that is not active, and each pass ends with a write-back.
     - test=lms
   * - R3
     - Streaming with select 0 from reset never loaded profile 0, and every code
       came from zero taps. A rewrite of the active profile never reached the
       tables.
     - serious
     - The first valid cycle after reset and the first valid cycle after a
       reload also start a segment.
     - test=profiles
   * - R4
     - Offsets loaded at edge 3 were used at edge 8. At every switch 64 codes a
       pin mixed old taps with new offsets.
     - serious
     - Offsets travel down the pipeline with the tables and change on the same
       symbol as the taps.
     - test=profiles, test=vectors
   * - R5
     - An accumulator at 2^23 - 1 rounded to 512, which is -512 in 10 bits, so
       the main tap flipped sign. Four taps of -512 also overflowed a 12-bit
       table entry.
     - serious
     - Rounded taps saturate to -511 to 511 and a stored -512 reads as -511, so
       every table entry fits 12 bits.
     - test=lms, test=vectors
   * - R6
     - A core reset alone cleared the core's toggles but not the register
       side's, so the last write repeated after the reset, and a read during the
       reset was acknowledged with stale data.
     - serious
     - Each domain's reset state is synchronized into the other. The port starts
       no access while the core is in reset, an access in flight ends with read
       data 0, and a core reset lasts at least three ``reg_clk`` periods.
     - test=reset_core, test=reset_reg, test=reset_both
   * - R7
     - A select that changed every cycle kept the profile memory busy, and with
       one access outstanding the whole port hung, the LMS stop included.
     - serious
     - Segments are at least two valid cycles long. A register access still
       waiting after 64 cycles ends with read data 0 and sets
       ``PIN_STATUS.time-out``. LMS reads and staging give way to a register
       access within the bounds that the specification gives.
     - test=registers, test=lms, test=capture
   * - R8
     - M1 to M7 were blocked over the PLL and M8 and M9 carried only the VDDA
       bumps, so nothing reached the PLL's VDD and VSS pins.
     - serious
     - The PLL's VDD and VSS pins are on M8, fed by M8 straps that cross the
       macro between its bumps.
     - grid check of the top, PLL keep-out check
   * - R9
     - The DAC budget appeared to leave out insertion delay, about 375 ps from
       the PLL pin against 238.7 ps.
     - none
     - Not a fault, because port budgets count from the mean clock arrival at
       the registers. The plan now says so, keeps the port registers within 37
       ps of the mean and balances the top to the pairs.
     - sign-off port budgets and port skew at both levels, flat timing
   * - R10
     - The PLL cuts the north strip, and about 300 nets a side had to pass a 9
       um gap beside it.
     - minor
     - The centre column is about 82 um wide with gaps of at least 14 um. The
       clock trunk and the buses start in the column, and the scan ports are
       split between the two ends.
     - global-route congestion of the top
   * - R11
     - The pair's ceiling of 120,000 cells in the sign-off limits is above the
       110,000 synthesized cells that sign-off fits on this machine.
     - minor
     - No change to the ceiling. A pair that synthesizes above 110,000 cells
       takes a lower ``TAPS``.
     - cell count at first synthesis
   * - R12
     - The kit's SRAM models merge new data into old with OR and give X while
       not enabled. Capture sums came out wrong in simulation.
     - minor
     - We write our own models for all three macros.
     - every RTL run, test=capture in particular
   * - R13
     - The code had no mid-scale, so symbols of -3 and -1 with positive taps
       gave code 0.
     - serious
     - The code is 128 plus the rounded filter output plus the edge offset,
       saturated to 0 to 255.
     - test=vectors, and the model comparison in every run
   * - S1
     - A loss of PLL lock for a few cycles reset the core, but the register side
       never saw it, so only one end of the register handshake cleared.
     - serious
     - The core reset is held for 64 core cycles after any source (pin or lock)
       releases it, and each domain's reset state is synchronized into the
       other.
     - test=lock_loss, test=reset_core
   * - S2
     - Staged captures were scaled by the number of accumulated passes.
     - serious
     - The averager runs ``2^m`` passes with ``n + m`` at most 20, and the
       staged value is the sum shifted by ``n + m``.
     - test=capture
   * - S3
     - An LMS write-back and a register slice sequence on the same pin corrupted
       each other's profile words.
     - serious
     - The write-back has its own merge register and holds the profile memory
       from its read to its write.
     - test=lms, test=registers
   * - S4
     - A switch to the adapted profile right after the last update of a sweep,
       dropped because that profile was not yet active, loaded stale taps from
       the memory.
     - serious
     - Each pin keeps its last update with its profile tag, and a load of that
       profile takes its taps from it.
     - test=lms
   * - S5
     - The output and the FIR window were undefined for a cycle with
       ``pat_valid`` low.
     - serious
     - Every lane of an invalid cycle gives code 128, its symbols count as 00 in
       neighbouring windows, and its select is ignored.
     - test=gaps, test=vectors
