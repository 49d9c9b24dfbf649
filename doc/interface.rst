Garrya-OFE interface
====================

This document gives everything that is seen at the ports of ``ofe_top`` and
``ofe_antenna``: the ports, the configuration packets, the status outputs,
the output stream and the outcome wherever two requests can meet on one
address or resource. The algorithms behind the data are in the
specification, sections Rotator, FFT and Twiddle table.

All transfers are sampled on the rising edge of their clock. A valid/ready
transfer takes place in a cycle in which both valid and ready are high.

Top ports
---------

Lane N stands for each of lane0 to lane7.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 1228.8 MHz (813.8 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asynchronous at the pin
   * - ``laneN_clk``
     - in
     -
     - Recovered lane clock, 122.88 MHz (8138 ps), frequency-locked to
       ``core_clk`` with unknown phase
   * - ``laneN_rst_n``
     - in
     - async
     - Lane reset, active low, asynchronous at the pin
   * - ``laneN_valid``
     - in
     - laneN_clk
     - A sample is present on ``laneN_iq``. There is no ready.
   * - ``laneN_iq[31:0]``
     - in
     - laneN_clk
     - Sample, I in bits 31:16 and Q in bits 15:0, each 16-bit two's
       complement
   * - ``laneN_carrier``
     - in
     - laneN_clk
     - Carrier tag of the sample (0 or 1)
   * - ``laneN_marker``
     - in
     - laneN_clk
     - First sample of a frame
   * - ``out_valid``
     - out
     - core_clk
     - Output stream valid
   * - ``out_ready``
     - in
     - core_clk
     - Output stream ready from L1
   * - ``out_iq[31:0]``
     - out
     - core_clk
     - Subcarrier value, I in bits 31:16 and Q in bits 15:0
   * - ``out_index[11:0]``
     - out
     - core_clk
     - Subcarrier index k, 0 to N-1
   * - ``out_antenna[2:0]``
     - out
     - core_clk
     - Antenna of the symbol
   * - ``out_carrier``
     - out
     - core_clk
     - Carrier of the symbol
   * - ``out_symbol[10:0]``
     - out
     - core_clk
     - Symbol number within its frame
   * - ``out_frame[1:0]``
     - out
     - core_clk
     - Frame number, modulo 4
   * - ``out_first``
     - out
     - core_clk
     - First value of a symbol
   * - ``out_last``
     - out
     - core_clk
     - Last value of a symbol
   * - ``out_marked``
     - out
     - core_clk
     - The symbol had no phase entry and was rotated with phase 0
   * - ``cfg_valid``
     - in
     - core_clk
     - Configuration word valid
   * - ``cfg_ready``
     - out
     - core_clk
     - Configuration word ready
   * - ``cfg_data[31:0]``
     - in
     - core_clk
     - Configuration word, one packet
   * - ``cfg_aligned[7:0]``
     - out
     - core_clk
     - Antenna N is enabled and aligned
   * - ``cfg_flags[7:0]``
     - out
     - core_clk
     - Sticky event flags, listed below
   * - ``cfg_drop_count[15:0]``
     - out
     - core_clk
     - Dropped symbols, saturating at 65535
   * - ``scan_clk``
     - in
     -
     - Scan clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - Selects ``scan_clk`` at all nine clock multiplexers
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[23:0]``
     - in
     - scan_clk
     - Scan chain inputs. Chains 2N and 2N+1 pass through partition N.
   * - ``scan_out[23:0]``
     - out
     - scan_clk
     - Scan chain outputs, held at 0 until the chains are stitched

Partition ports
---------------

``ofe_antenna`` is placed eight times as ``u_antenna0`` to ``u_antenna7``.
Every ``align_``, ``sym_``, ``ring_`` and ``status_`` port is on
``core_clk``, and each output is driven by a flip-flop. Each ``sym_`` port
that ends in a carrier number exists for carriers 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``
     - in
     - Core clock (``scan_clk`` in shift mode)
   * - ``core_rst_n``
     - in
     - Core reset from the top's reset pipeline, active low, synchronous
       to ``core_clk``
   * - ``lane_clk``
     - in
     - Lane clock (``scan_clk`` in shift mode)
   * - ``lane_rst_n``
     - in
     - Lane reset straight from the pin, asynchronous, active low
   * - ``lane_valid``, ``lane_iq[31:0]``, ``lane_carrier``, ``lane_marker``
     - in
     - Lane stream, as at the top
   * - ``align_tick``
     - in
     - Common sample tick, one cycle in ten, and one more halfway between
       two ticks while the latency is trimmed
   * - ``align_frame_start``
     - in
     - Frame start, on a tick
   * - ``align_release``
     - in
     - This antenna takes part in the frame start
   * - ``align_enable``
     - in
     - This antenna is enabled
   * - ``align_holding``
     - out
     - The deskew buffer holds a frame marker at its head
   * - ``align_ready``
     - out
     - Holding, with at least 4 entries, or reading, with at least 5
   * - ``align_deep``
     - out
     - Holding, with at least DESKEW_DEPTH - 7 entries
   * - ``align_full``
     - out
     - Holding, with at least DESKEW_DEPTH - 4 entries
   * - ``sym_two_carriers``
     - in
     - Active layout has two carriers
   * - ``sym_size_c0[1:0]``
     - in
     - FFT size code of the carrier (0: 1,024, 1: 2,048, 2: 4,096)
   * - ``sym_cp_normal_c0[8:0]``
     - in
     - Normal cyclic prefix length in samples
   * - ``sym_cp_extra_c0[6:0]``
     - in
     - Extra length of the long cyclic prefix in samples
   * - ``sym_half_symbols_c0[5:0]``
     - in
     - Symbols per half subframe
   * - ``sym_phase_c0[15:0]``
     - in
     - Phase of the carrier's current symbol
   * - ``sym_marked_c0``
     - in
     - The carrier's current symbol has no phase entry
   * - ``ring_valid``
     - out
     - A useful sample is present
   * - ``ring_iq[31:0]``
     - out
     - Rotated sample
   * - ``ring_carrier``
     - out
     - Carrier of the sample
   * - ``ring_first``, ``ring_last``
     - out
     - First and last useful sample of the symbol
   * - ``ring_symbol[10:0]``
     - out
     - Symbol number within the frame
   * - ``ring_marked``
     - out
     - The symbol has no phase entry
   * - ``ring_abort``
     - out
     - Every symbol of this antenna that is in progress is abandoned
   * - ``status_aligned``
     - out
     - The antenna is aligned
   * - ``status_lost``
     - out
     - One-cycle pulse: the antenna lost its alignment
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Chain 0 on the core clock tree, chain 1 on the lane clock tree

Configuration packets
---------------------

Every packet is one 32-bit word, so a packet can never be split by a reset
or by back-pressure. ``cfg_ready`` is low while the core side is in reset and
high otherwise. A word with an unknown code, a field out of range or a
reserved bit set is ignored and sets flag 0.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Packet
     - Code
     - Fields
   * - Phase entry
     - bits 31:30 = 3
     - 29 carrier, 28:27 frame number, 26:16 symbol number, 15:0 phase
   * - Numerology
     - bits 31:28 = 1
     - 27 carrier, 26:25 size code (3 is out of range), 24:16 normal CP
       length (8 to 511), 15:9 long CP extra length, 8:3 symbols per half
       subframe (1 to 63), 2:0 reserved. A commit needs a long enough
       prefix of symbol 0 (see below).
   * - Layout
     - bits 31:28 = 2
     - 27:20 antenna enable mask, 19 two carriers, 18:0 reserved
   * - Commit
     - bits 31:28 = 3
     - 27:0 reserved
   * - Clear status
     - bits 31:28 = 4
     - 27:0 reserved. Clears ``cfg_flags`` and ``cfg_drop_count``.

Numerology and layout words write a staged copy of the settings. A commit
checks the staged copy and, if it is consistent, makes it active at the next
frame start, in every unit at once. An antenna that a new enable mask
disables gives no symbol of the frame that starts then, and one that it
enables joins at a later frame start. A commit with two carriers and a
4,096-point carrier, or with no antenna enabled, is rejected: the staged
copy is kept, the active settings stay, and flag 6 is set. A commit is
rejected in the same way when the prefix of symbol 0 (normal CP plus long
CP extra) is too short for the latency trim that follows a frame start.
With one carrier, carrier 0's prefix must be at least
2 x (``DESKEW_DEPTH`` - 6) + 8 samples, which is 92 at the default depth
of 48. With two carriers, each carrier's prefix must be at least
``DESKEW_DEPTH`` - 2 samples, which is 46. Every supported set-up meets
this at every allowed depth. A rejected
commit leaves an accepted one that waits for its frame start in place. An
accepted
commit takes a copy of the staged settings, so staged words written after
it wait for the next commit. Staged settings can be written again at
any time, and a later commit wins.

Settings after core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After core reset the active and staged settings are the sustained workload:
one carrier, 4,096 points, normal CP 288, long CP extra 64, 14 symbols per
half subframe, all eight antennas enabled. Carrier 1 holds 2,048 points,
CP 144, extra 32 and 14 symbols.

Supported carrier set-ups
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Carriers
     - Rate per carrier (Msps)
     - Spacing (kHz)
     - Points
     - Normal CP
     - Long CP extra
     - Symbols per half subframe
   * - 1
     - 122.88
     - 30
     - 4,096
     - 288
     - 64
     - 14
   * - 1
     - 122.88
     - 60
     - 2,048
     - 144
     - 64
     - 28
   * - 1
     - 122.88
     - 120
     - 1,024
     - 72
     - 64
     - 56
   * - 2
     - 61.44
     - 30
     - 2,048
     - 144
     - 32
     - 14
   * - 2
     - 61.44
     - 60
     - 1,024
     - 72
     - 32
     - 28

The block does not check that CP lengths follow the table. A carrier with
other lengths is processed as configured, as long as its commit is accepted
(see Configuration packets).

Phase queues
~~~~~~~~~~~~

Each carrier has a queue of 16 phase entries in the CP and phase table.
A phase entry packet is appended to its carrier's queue. When the queue
is full the entry is dropped and flag 1 is set.

At the start of each symbol (the first sample of its cyclic prefix) the
queue of its carrier is searched from the head. The entry's frame and
symbol numbers are compared with the symbol's, with the frame difference
d = (entry frame - current frame) modulo 4:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - d = 0 and equal symbol number
     - Match: the entry is removed and its phase is used
   * - d = 0 and lower symbol number, or d = 2 or 3
     - Stale: the entry is removed and the search goes on
   * - d = 0 and higher symbol number, or d = 1
     - Future: the entry stays, the search ends without a match
   * - Queue empty
     - The search ends without a match

A symbol without a match is rotated with phase 0, leaves with
``out_marked`` set, and sets flag 2 (carrier 0) or 3 (carrier 1). Later
entries stay queued, so one late entry affects one symbol only. L1 writes
each entry before the symbol's cyclic prefix starts.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - 0
     - A configuration word was ignored
   * - 1
     - A phase entry was dropped on a full queue
   * - 2
     - A carrier 0 symbol had no phase entry
   * - 3
     - A carrier 1 symbol had no phase entry
   * - 4
     - A symbol was dropped (also counted in ``cfg_drop_count``). A symbol
       cut short by the next marker or abandoned on a loss of alignment is
       not counted, unless its ring had already dropped it.
   * - 5
     - An enabled antenna lost alignment, or was left out of a frame
       start. A commit that disables an aligned antenna sets no flag.
   * - 6
     - A commit was rejected
   * - 7
     - An aligned antenna reached its frame marker on a different tick from
       the other aligned antennas

``cfg_aligned``, ``cfg_flags`` and ``cfg_drop_count`` are registered and are
0 during core reset. A flag or count event in the same cycle as a clear
status packet is kept.

Lane stream
-----------

Each lane delivers on average one sample per lane cycle, with
``laneN_valid`` low in cycles without a sample. A frame begins with the
sample that has ``laneN_marker`` set, which is the first sample of the
cyclic prefix of symbol 0. With two carriers, samples alternate between the
carriers, and the marker is on a carrier 0 sample. With one carrier every
sample belongs to carrier 0 whatever its tag.

A frame is the stream between two markers. Its symbols are counted from 0
at the marker. For each carrier, symbol j has a cyclic prefix of the normal
length, plus the extra length when j is a multiple of the symbols per half
subframe, followed by N useful samples. The cyclic prefix is discarded. A
symbol that is incomplete when the next marker arrives is dropped.

Alignment
---------

All enabled antennas are aligned to their frame markers at every frame
start, so every antenna's sample i of a frame leaves deskew in the same core
cycle.

The deskew window opens when the first enabled antenna comes to hold a
marker at the head of its deskew buffer. While any enabled antenna is
aligned, only an aligned antenna opens it, so a marker that arrives after a
frame start waits for the next window and cannot end the frame of the
others. No window opens in the 4 core cycles from a frame start, until the
antennas that it released show aligned, so a marker that arrives in those
cycles is left out of that frame start and cannot end its frame either. It
closes when every enabled antenna holds one, or 10 x
(DESKEW_DEPTH - 8) + 5 core cycles after it opened, or as soon as any
enabled antenna holds its marker with DESKEW_DEPTH - 7 entries in its
buffer, that is DESKEW_DEPTH - 8 lane cycles after the marker arrived. The
antennas that hold a marker when it closes take part in the frame start.
The frame start is the first sample tick after the window closes on which
every participating antenna holds at least 4 entries. An antenna that stops
holding before then no longer takes part, and with none left the window
ends without a frame start. On that tick each of them reads its marker, and
from then on reads one entry on each tick.

After every frame start the latency is trimmed. Halfway between two ticks
each participant that is still aligned reads one more entry, as long as
every one of them then holds at least 5 entries and the entry is a cyclic
prefix sample of symbol 0 more than 8 samples before the end of that
prefix (with two carriers, of the shorter of the two). The scheduler
discards these samples like the rest of the prefix. The participant with
the latest marker therefore comes back to 4 or 5 entries at a tick within
the prefix of symbol 0, whatever the window waited for, and the others hold
that plus their lead. The prefix that a commit requires holds the longest
trim, from the fullest buffer that a frame start allows down to 4 entries.

The skew tolerance is therefore DESKEW_DEPTH - 8 lane cycles between the
arrival times of the markers at the pins, and within it the fullest buffer
at a frame start holds at most DESKEW_DEPTH - 2 entries. This holds at the
first alignment and for an antenna that rejoins aligned antennas, on either
side of them, whatever made it miss a frame start. At the first alignment,
an antenna whose marker arrives one lane cycle or more after the tolerance
is left out, shown as not aligned, sets flag 5, and tries again at the next
frame. At a rejoin the window stays open at least until the aligned antennas
hold their markers, and a later antenna that holds its marker by then takes
part. The frame start waits for it only until an aligned participant holds
DESKEW_DEPTH - 4 entries. A rejoining antenna that is not ready by then is
left out in the same way, which happens when its marker arrives one lane
cycle or more after the tolerance. One whose marker arrives earlier than the
tolerance allows is taken as long as its buffer does not overflow before the
frame start, which can hold up to 3 lane cycles beyond the tolerance.
Otherwise it overflows in Hold, sets flag 5 and tries again at the next
frame. In either case the aligned antennas lose nothing.

An aligned antenna stops reading when its next marker reaches the head of
its buffer, and waits for the next frame start. It comes to hold between two
ticks, so the frame start can take the tick after its last read. It loses
its alignment, and sets flag 5, when its buffer underflows on a tick or
overflows, when its lane or the core is reset, or when a frame start leaves
it out. It then abandons the symbol in progress, and rejoins at a later
frame start.

The wait for readiness has no time limit. If the lane clock of a participating
antenna stops while it holds fewer than 4 entries, the frame start waits
until the clock returns and the antenna holds 4 entries. The other participating
antennas keep filling their buffers, and each overflows when the wait
outlasts its headroom, which is at most DESKEW_DEPTH samples after the
window closes. It then loses its alignment and that frame, sets flag 5 and
searches for its next marker. The frame start releases the antennas that
still hold, after a long stop the returned antenna alone, and leaves out an
antenna that already holds its next marker. A lane reset cannot act without
the lane clock, so while the clock stays stopped only a core reset ends the
wait.

Output stream
-------------

Each granted symbol leaves as N consecutive transfers in bit-reversed
order: the t-th transfer of the symbol (t from 0) carries subcarrier
``out_index`` = the L-bit reversal of t, where N = 2^L. ``out_first`` is set
on t = 0 and ``out_last`` on t = N-1. All framing ports are constant over
a symbol. Symbols of different antennas, carriers and sizes follow each
other in grant order, and a symbol never interleaves with another.

``out_valid`` stays high until the transfer, and the values do not change
while ``out_valid`` is high and ``out_ready`` is low. ``out_ready`` may be
low for any time. No value is lost while it is low: the rings drop whole
new symbols instead, and count them.

Grant order
-----------

Requests are the 16 pairs of antenna and carrier, numbered 2 x antenna +
carrier. A pair requests while its ring holds a ready symbol of that
carrier. The grant goes round-robin, to the first requesting pair after the
one granted last. Within one pair, symbols leave in the order in which they
were written. The bench must not rely on the order across pairs beyond
this rule.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Outcome when requests meet
   * - Ring macro (single port)
     - The reader for a granted symbol and the writer of a filling symbol
       can ask for one macro in one cycle. The read goes first. The written
       word waits in a holding register and is written in the next cycle
       without a read. A symbol becomes ready only when its last word is in
       the macro, and a reader only reads ready or granted slots, so the two
       never meet on one address.
   * - Ring slot
     - The writer starts a symbol only in a free slot, otherwise it drops
       the whole symbol and counts it. Ready and granted slots are always
       delivered in full. When an antenna loses alignment only its filling
       slots return to free.
   * - FFT delay macros
     - Each holds two samples per word and is read and written on
       alternate cycles, so no request ever waits.
   * - Twiddle macro
     - Written only by the generator after core reset, read only by the
       FFT. No grant is given before the table is complete, at most 32,768
       core cycles after core reset ends.
   * - CP and phase table (two ports)
     - A phase entry is written at the tail and read at the head. The two
       addresses are equal only when the queue is empty (no read) or full
       (no write), so the read-during-write result is never used.
   * - Output FIFO (two ports)
     - Alike, written at the tail and read at the head.
   * - Numerology registers
     - A commit and a frame start in one cycle: the commit applies at the
       following frame start.

Macro read-during-write results
-------------------------------

The project's own models state the result of a read in the cycle of a
write, although the design never uses it. In the single-port macros a write
cycle leaves ``read_data`` unchanged. In the two-port macros a read of the
address being written returns the old word.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 core cycles, with every lane clock running
     - Clears the whole core domain of the top and of every partition:
       settings to their reset values, phase queues empty, rings empty,
       FFT and output FIFO empty, status cleared, every antenna unaligned.
       Each partition's lane side sees it through a synchronizer and
       clears its elastic buffer. ``cfg_ready`` and ``out_valid`` are low
       and lane samples are ignored. The twiddle generator starts when the
       reset ends.
   * - ``laneN_rst_n``
     - 4 cycles of ``laneN_clk``
     - Clears lane N's input registers and elastic buffer on both sides.
       Antenna N loses its alignment, abandons its filling symbols and
       rejoins at a later frame start. Samples on lane N are ignored
       until the reset has ended and the core side has seen it end. Other
       lanes and the core are not affected, and ready symbols of antenna N
       still leave.

The elastic buffer clears as one unit. Either side's reset reaches the
other side through its own synchronizer, and both pointers stay at zero
until both sides have seen the reset, so a pointer never moves by more
than one Gray step. The core reset reaches every partition through a
pipeline of equal depth, so all partitions leave reset in the same cycle.

The lane clocks of antennas without a lane must still run through every
core reset, as must the clock of a PHY lane that is not yet locked.
Another lane clock will do. A lane side that was never clocked through the
reset keeps stale entries, which the core side reads after the reset as a
frame start from nothing.

A transfer in the first cycle after a reset ends is handled like any other.
The core reset acts 5 or 6 core cycles after ``core_rst_n`` falls, through
the same synchronizer and pipeline. Until then every port works as before,
and a configuration word taken then is lost with the settings.
``cfg_ready`` rises in the first cycle after the core reset has passed the
reset synchronizer and pipeline (at most 6 core cycles after
``core_rst_n`` rises), and a configuration word in that cycle is taken. A
lane sample in one of the first 3 lane cycles after ``laneN_rst_n`` rises,
or in one of the first 4 lane cycles after ``core_rst_n`` rises, may be
ignored. An ignored sample is never taken in part, and every sample after
the first one taken is taken.
