Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by reading concrete cases through it step by step. A second
reading found six more cases, and the unit and top-level benches four more
(S7 to S10), and two more came from alignment cases after a lane reset
(S11 and S12). Each row gives the failing case, its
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
     - Run carriers, 2,048 and 1,024 points back to back in both orders,
       every value checked bit for bit.
   * - R2
     - The twiddle macro holds random data after reset, and one port
       cannot feed five multipliers.
     - High
     - A generator writes the table after every core reset and grants
       wait for it. The four later multipliers use constant tables in
       logic.
     - The first symbol after reset checked in every run, run resets.
       Gate-level simulation of every run on the synthesized and the
       routed netlist, from three random starts and from all ones, passes
       (the top's whole sign-off run on final-9, commit b7664d2).
   * - R3
     - 16 entries per carrier cannot hold a subframe of CP and phase
       values (28 or 56 symbols).
     - Medium
     - CP length follows from the numerology and the symbol counter. The
       table holds a 16-entry phase queue per carrier, refilled one entry
       per symbol, and an empty queue marks the symbol.
     - Run align checks the long CP on symbols 0 and 2 of frames with 2
       symbols per half subframe (a whole 30 kHz subframe does not fit
       the bench's time budget), run config a late phase entry.
   * - R4
     - The kit's fakeregfile model ORs each write into the old word.
     - Medium
     - The project's own model of every macro type, with the
       read-during-write result stated in the interface document.
     - Run config rewrites all-ones queue entries with values of fewer
       ones. Gate-level simulation from all ones passes on both netlists
       (the same sign-off run).
   * - R5
     - A lane reset alone clears the Gray write pointer from 6 to 0, and
       the core side sees 10 entries or reads one twice.
     - High
     - The elastic buffer clears as one unit. Each side's reset reaches
       the other through its own synchronizer, and both pointers stay at
       zero until both sides have seen it.
     - Runs lanes and resets: each reset alone and together, at minimum
       length, in each of the ten core cycles of one lane transfer.
   * - R6
     - After the release every lane is read whether or not it delivered,
       and a lane that stops or locks late never rejoins.
     - High
     - Each antenna checks its fill level on every tick, loses its
       alignment on underflow, overflow or reset, and rejoins at a later
       frame start. The deskew window runs again at every frame start.
     - Runs lanes (stop and restart) and align (late lock, skew of exactly
       DESKEW_DEPTH - 8 lane cycles aligned and one more left out).
   * - R7
     - Back-pressure longer than 13,952 core cycles lets the writer
       overwrite a waiting symbol.
     - Medium
     - Slots are free, filling, ready or granted. The writer starts only
       in a free slot and otherwise drops the whole symbol and counts it.
     - Run backpressure: drop count set, no mixed symbol leaves.
   * - R8
     - Holding ``scan_en`` at 1 in shift hides gated registers and the
       enable itself from timing.
     - Medium
     - In shift only ``scan_mode`` is held, and ``scan_en`` is timed on
       scan_clk.
     - Sign-off timing in shift mode and the scan shift simulation. Both
       pass on the routed partition (run route-2 with its hold ECO, which
       the shift mode called for) and on the routed top (final-9: shift
       mode setup and hold met at every corner, hold +5.1 ps at SS; scan
       shift through all 24 chains by make checks-ofe_top at 39992fa).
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
     - The first sign-off run with power and IR at each level. The
       partition holds no macro, and its power and IR passed. In the top's
       whole sign-off run on final-9 (commit b7664d2), ``macro_power_mw``
       reads 237.5 mW of 305.8 mW on the workload at TT (estimates),
       against the requirements' 56 mW. The power check's table per
       instance gives the 44 fake SRAM views 161.1 mW (3.4 to 6.8 mW each)
       and the partitions' views none; the difference between the two
       figures was not traced. The IR check reads the same workload power,
       so its 1.57% and 1.90% rest on the views' larger figures. Whether
       the tool counts the views' energy twice was not read, and no copies
       without power tables were made.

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
     - Run config: one late entry marks exactly one symbol, the next
       symbols use their own entries.
   * - S2
     - A lane that returns later than the original release point, inside
       the tolerance, can never meet the fixed frame-start tick.
     - High
     - Every frame start runs the deskew window again, so the release
       point follows the markers of the lanes present.
     - Run lanes, a lane back 15 lane cycles later than the others.
   * - S3
     - A lane that slips one sample without a reset stays misaligned and
       is still reported as aligned.
     - Medium
     - Every aligned lane stops at its next marker and is realigned at the
       next frame start. A lane that reaches its marker on another tick
       sets flag 7. The symbols of the ending frame are already sent, which
       the specification states as a known limit.
     - Run lanes, slip of one sample (flag 7).
   * - S4
     - Loss of alignment strands a filling slot, or withdraws a request
       that the arbiter has already granted, and the FFT input waits for
       ever.
     - High
     - Only filling slots return to free. Ready and granted slots keep
       their requests and are always delivered in full.
     - Run lanes, resets while ready symbols wait.
   * - S5
     - A change of numerology or carrier count corrupts symbols still
       waiting in the rings.
     - Medium
     - Settings apply at a frame start in every unit. Each slot records
       its size and carrier, and a ring adopts a new layout only when all
       its slots are free, dropping and counting new symbols until then.
     - Run config, layout change while symbols wait.
   * - S6
     - After a core reset in mid-packet the decoder takes payload for a
       header.
     - None
     - No change. Every configuration packet is one word, so no packet
       can be split by a reset.
     - Run resets, a word held across a core reset and a word in the
       first cycle of cfg_ready.
   * - S7
     - A searching antenna or a late marker opened the deskew window after a
       frame start and ended the frame of every aligned antenna.
     - High
     - While any antenna is aligned, only aligned antennas open the window.
     - Runs align and lanes.
   * - S8
     - An enabled antenna that never delivers made every window close by
       timeout, adding about 40 entries to the others' latency at each
       frame until they overflowed.
     - High
     - The window also closes when any holding antenna holds
       DESKEW_DEPTH - 7 entries, and the trim reads the wait back out of
       symbol 0's prefix after the frame start.
     - Run silence.
   * - S9
     - An aligned antenna found its next marker only on a tick, so the
       frame start came a tick later and the deskew latency grew by one
       entry at every frame, overflowing after about 40 frames.
     - High
     - An aligned antenna stops as soon as the marker reaches the head, so
       the frame start comes on the marker's own tick.
     - Runs silence and resets pass after the fix. The bench does not time
       the latency, so the fix rests on reasoning and on the data checks.
   * - S10
     - A commit with no antenna enabled could never be undone, because no
       later frame start would come.
     - Medium
     - Such a commit is rejected with flag 6.
     - Not covered by a run yet.
   * - S11
     - An antenna ahead of the others that missed a frame start was never
       taken again. The wait for it had raised the others' latency to
       DESKEW_DEPTH - 4 entries for good, so it overflowed in Hold before
       their markers reached the heads of their buffers.
     - High
     - After every frame start the participants read their surplus out of
       symbol 0's prefix in extra ticks, so the latest one comes back to 4
       or 5 entries.
     - The alignment bench (scripts/align_sim.py) at DESKEW_DEPTH 16 and
       48, leads of 7 to 40 lane cycles after a lane reset and at bring-up,
       and run silence (frames 16 to 19) and run resets (a trim held to its
       budget).
   * - S12
     - A lane that came back beyond the tolerance was taken while aligned
       antennas held their markers, and the frame start's wait for it
       overflowed them.
     - High
     - The window closes as soon as any holding antenna has held its
       marker for the tolerance, DESKEW_DEPTH - 7 entries, so a later
       marker is left out and the wait for readiness stays within the
       release margin.
     - The alignment bench at DESKEW_DEPTH 16 and 48, and run resets
       (frames 17 to 19).

Implementation changes
----------------------

Changes to the plan that the implementation called for were read in the
same way before they were made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``core_clk`` at the centre of the north edge, the farthest
       partition clock pin is about 650 um of wire away. At about 0.55 ps/um
       for a buffered M5 trunk at SS, plus the partition's own 180 to 265 ps,
       its flops come at 810 ps or later against the 600 ps insertion
       target, while the north band's flops are close to the pin.
     - High
     - ``core_clk`` and ``scan_clk`` move to the south edge, into the channel
       between partitions 3 and 4 in the middle of the partition row. The
       farthest partition pin is then about 380 um away and the farthest
       north band flop about 720 um, so both branches need about the same
       trunk. ``core_rst_n`` stays on the north edge, since its pipeline
       has equal depth to every partition.
     - The top's clock tree stage, run cts-1 (runs/ofe_top_clock_2.rst).
       The move alone does not meet the target: the stock tree gave 650 to
       1,023 ps, so the trunk is still open.
   * - C2
     - The FFT's clock gates took their enable from one combinational
       ``run`` (busy count and stall) that crossed the north band, so the
       gate's early clock left the enable path 244 ps short after the tree.
       The two largest gates drove 4,128 and 2,080 flops and put them four
       levels below the gate.
     - High
     - Each stage, multiplier and the twiddle macro take a registered copy
       of ``run``, decided one cycle ahead from the FIFO's stop flag, which
       the FFT registers itself. Flip-flop delay lines are gated in
       segments of at most 16 words (512 flops).
     - The whole top-level bench, bit-exact, and the top's clock tree stage.
   * - C3
     - The FIFO's stop flag crossed from the output bay at the south-east
       corner to the stall copies beside the westmost ring, about 820 um,
       in one cycle: -85.1 ps after placement (place-8).
     - Medium
     - The flag is registered once more in the middle of the die before the
       copies, and the threshold drops from 126 to 125 entries, so the FIFO
       still holds every sample in flight.
     - The back-pressure run and the whole bench, bit-exact; place-9 met
       the placement aim (-31.1 ps).
   * - C4
     - The stock tree moved the core clock mux to the die's centre, put the
       partitions on the macro tree from there and delayed the whole
       register tree by 275 ps, so core_clk spread over 373 ps and hold
       repair stopped at the buffer limit (cts-1).
     - High
     - The muxes stay in place, spread clock gates are split, the
       partitions get their own feed and every early subtree is delayed to
       the latest arrival (runs/ofe_top_clock_3.rst).
     - The top's clock tree stage, cts-2, and the project's clock report at
       the top. Insertion stays above 600 ps.
