Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by reading concrete cases through it step by step. A second
reading found six more cases. Each row gives the failing case, its
severity, the fix in the specification or the reason for none, and the
bench run or implementation run that covers it. Bench runs are named by
their plusargs in the top's design file.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 2,048-point symbol granted just before a 1,024-point one. The
       smaller one skips the 1,024 delay stage and meets the larger one's
       stored differences in the 512 stage.
     - High
     - Every symbol passes all twelve stages. Unused stages are plain
       delays with their butterflies off, so the latency is the same for
       every size.
     - Two-carrier run, 2,048 and 1,024 points back to back in both
       orders, every value checked bit for bit.
   * - R2
     - The twiddle macro holds random data after reset, and one port
       cannot feed five multipliers.
     - High
     - A generator writes the table after every core reset and grants
       wait for it. The four later multipliers use constant tables in
       logic.
     - The first symbol after reset checked in every run, core reset run,
       gate simulation from random and all-ones starts.
   * - R3
     - 16 entries per carrier cannot hold a subframe of CP and phase
       values (28 or 56 symbols).
     - Medium
     - CP length follows from the numerology and the symbol counter. The
       table holds a 16-entry phase queue per carrier, refilled one entry
       per symbol, and an empty queue marks the symbol.
     - Subframe run with the long CP on symbols 0 and 14, configuration
       run with a late phase entry.
   * - R4
     - The kit's fakeregfile model ORs each write into the old word.
     - Medium
     - The project's own model of every macro type, with the
       read-during-write result stated in the interface document.
     - Configuration run rewrites a queue entry with a value of fewer
       ones, gate simulation from all ones.
   * - R5
     - A lane reset alone clears the Gray write pointer from 6 to 0, and
       the core side sees 10 entries or reads one twice.
     - High
     - The elastic buffer clears as one unit. Each side's reset reaches
       the other through its own synchronizer, and both pointers stay at
       zero until both sides have seen it.
     - Lane reset and minimum-length reset runs, each reset alone and
       together in each core cycle of one lane transfer.
   * - R6
     - After the release every lane is read whether or not it delivered,
       and a lane that stops or locks late never rejoins.
     - High
     - Each antenna checks its fill level on every tick, loses its
       alignment on underflow, overflow or reset, and rejoins at a later
       frame start. The deskew window runs again at every frame start.
     - Lane reset run (stop and restart, late lock), skew-limit run at
       exactly DESKEW_DEPTH - 8 lane cycles (aligned) and one more (left out).
   * - R7
     - Back-pressure longer than 13,952 core cycles lets the writer
       overwrite a waiting symbol.
     - Medium
     - Slots are free, filling, ready or granted. The writer starts only
       in a free slot and otherwise drops the whole symbol and counts it.
     - Back-pressure run: drop count set, no mixed symbol leaves.
   * - R8
     - Holding ``scan_en`` at 1 in shift hides gated registers and the
       enable itself from timing.
     - Medium
     - In shift only ``scan_mode`` is held, and ``scan_en`` is timed on
       scan_clk.
     - Sign-off timing in shift mode, scan shift simulation through every
       chain.
   * - R9
     - The locked cell figures are twice the planned sizes.
     - High, as raised
     - None. The locked figure is a ceiling. The partition size is set by
       ``DESKEW_DEPTH`` and reported by unit at every synthesis.
     - Cell count table of the first synthesis of each level, in runs/.
   * - R10
     - The top's own content does not fit 19,000 cells.
     - Medium
     - The plan expects 25,000 to 30,000. The first synthesis counts the
       top by unit and the documents take that figure, with no padding and
       no cut in function.
     - The same cell count table.
   * - R11
     - Macro power may be counted twice in the IR run, since the fake
       SRAM views carry about 1.3 pJ per clock edge.
     - Medium
     - Compare ``macro_power_mw`` of the first power run with the 56 mW
       that the requirements assume, and drop the views' own power tables
       in run-time copies if both are counted.
     - The first sign-off run with power and IR at each level.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One late phase entry shifts the phase of every later symbol, since
       nothing ties an entry to its symbol.
     - High
     - Each entry carries its frame and symbol number. The search at each
       symbol start removes stale entries, uses only a matching one, and
       leaves future entries queued.
     - Configuration run: one late entry marks exactly one symbol, the
       next symbols use their own entries.
   * - S2
     - A lane that returns later than the original release point, inside
       the tolerance, can never meet the fixed frame-start tick.
     - High
     - Every frame start runs the deskew window again, so the release
       point follows the markers of the lanes present.
     - Lane reset run, lane back 10 lane cycles later than the others.
   * - S3
     - A lane that slips one sample without a reset stays misaligned and
       is still reported as aligned.
     - Medium
     - Every aligned lane stops at its next marker and is realigned at the
       next frame start. A lane that reaches its marker on another tick
       sets flag 7. The symbols of the ending frame are already sent, which
       the specification states as a known limit.
     - Lane reset run, slip of one sample.
   * - S4
     - Loss of alignment strands a filling slot, or withdraws a request
       that the arbiter has already granted, and the FFT input waits for
       ever.
     - High
     - Only filling slots return to free. Ready and granted slots keep
       their requests and are always delivered in full.
     - Lane reset run, reset while the antenna has ready and filling
       slots.
   * - S5
     - A change of numerology or carrier count corrupts symbols still
       waiting in the rings.
     - Medium
     - Settings apply at a frame start in every unit. Each slot records
       its size and carrier, and a ring adopts a new layout only when all
       its slots are free, dropping and counting new symbols until then.
     - Configuration run, layout change while symbols wait.
   * - S6
     - After a core reset in mid-packet the decoder takes payload for a
       header.
     - None
     - No change. Every configuration packet is one word, so no packet
       can be split by a reset.
     - Core reset run with a word held across the reset.
