Garrya-OFE specification
========================

Garrya-OFE is the uplink OFDM demodulator front end of a 5G radio unit for
eight antennas. Each antenna arrives from the transceiver PHY on its own
recovered lane clock at 122.88 Msps. The block brings the eight streams into
one 1228.8 MHz core clock, aligns them to their frame markers, strips the
cyclic prefixes, removes the half-subcarrier shift and the per-symbol phase,
and transforms every symbol in one shared FFT of 1,024, 2,048 or 4,096
points. Subcarriers leave in bit-reversed order on a valid/ready stream to
the L1 block. The radio unit carries four instances, for 32 receive chains.

The ports, packets, status and the outcome of every request that meets
another are in the interface document. This document gives the function,
the arithmetic that the reference model follows bit for bit, the clocking,
the floorplan and the budgets.

Structure
---------

The design has two levels. The partition ``ofe_antenna`` is hardened once
and placed eight times. The top ``ofe_top`` holds the rest and all 44
macros.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Unit
     - Function
   * - ofe_antenna
     - ofe_elastic_buffer
     - Lane-to-core FIFO of 8 entries with Gray pointers and two-flop
       synchronizers, cleared as one unit from either side
   * - ofe_antenna
     - ofe_deskew
     - ``DESKEW_DEPTH`` entries in flip-flops, holds the lane at its marker
       until the frame start, checks its fill level on every tick
   * - ofe_antenna
     - ofe_scheduler
     - Symbol timing per carrier, strips long and normal cyclic prefixes
   * - ofe_antenna
     - ofe_rotator
     - Phase ramp and per-symbol phase, rotation by a pipelined CORDIC
   * - ofe_top
     - ofe_reset_ctrl
     - Core reset synchronizer and an equal-depth pipeline to every
       partition
   * - ofe_top
     - ofe_cfg_decoder
     - Configuration packets, staged and active settings, phase queue
       writes, status
   * - ofe_top
     - ofe_symbol_ctrl
     - Sample tick, deskew window and frame start, phase queue search and
       per-symbol phase broadcast
   * - ofe_top
     - ofe_ring (x8)
     - Packs 8 samples per 256-bit word into four 256x256 macros, slot
       states, ready flags, read serializer
   * - ofe_top
     - ofe_arbiter
     - Round-robin over 16 requests, registered flags to registered grant
       in one cycle
   * - ofe_top
     - ofe_fft_input
     - Pipelined 8:1 select from the rings into the FFT
   * - ofe_top
     - ofe_fft
     - Radix-2^2 single-path delay feedback FFT, 12 stages, twiddle
       generator and constant twiddle tables
   * - ofe_top
     - ofe_out_fifo
     - Output FIFO in the two 64x64 two-port macros, valid/ready to L1

Every macro, clock gate, clock multiplexer and synchronizer sits behind a
wrapper: ``ofe_sram_256x256``, ``ofe_sram_256x64``, ``ofe_sram_128x64``,
``ofe_regfile_64x64``, ``ofe_regfile_32x46``, ``ofe_clock_gate``,
``ofe_clock_mux``, ``ofe_sync`` and ``ofe_reset_sync``.

The partition counts 19,134 cells at synthesis, with ``DESKEW_DEPTH`` at
48. The top counts 110,410 cells of its own at synthesis in sign-off's
count, buffers and ties aside, where the plan first expected 25,000 to
30,000. Counted by unit, the five twiddle multipliers take 41,985, the
twelve FFT stages 30,423 (the flip-flop delay lines 15,826 of these), the
eight rings 22,896 and the other units 15,147, 110,451 in all
(runs/ofe_top_size.rst). The sign-off ceiling for the top is 57,000 cells,
1.5 times a planned 38,000, and the design does not meet it.

Rates
-----

The lane clocks are frequency-locked to ``core_clk`` at exactly one tenth,
so each antenna delivers one sample every 10 core cycles on average. The
symbol controller makes a common sample tick on one core cycle in ten, and
every aligned antenna reads one deskew entry on each tick. The antenna's
datapath therefore has 10 core cycles per sample, but every path still
meets the 813.8 ps clock.

With one 4,096-point carrier at 30 kHz a symbol period is 4,384 samples,
which is 43,840 core cycles. The FFT takes one sample per core cycle, so
eight antennas use 32,768 of them.

Antenna datapath
----------------

Elastic buffer
~~~~~~~~~~~~~~

The lane side registers each valid sample with its carrier tag and marker,
writes it into one of 8 entries and advances its Gray write pointer. The
core side synchronizes the pointer in two flip-flops and reads an entry as
soon as the synchronized pointer shows it. A sample is registered in the
core domain at most 6 core cycles after its write pointer launches. The
read sample goes straight into the deskew buffer.

Deskew and alignment
~~~~~~~~~~~~~~~~~~~~

The deskew buffer is a FIFO of ``DESKEW_DEPTH`` entries of 34 bits, written
at the elastic buffer's pace. ``DESKEW_DEPTH`` is a parameter of
``ofe_pkg`` and may be set from 16 to 48. It is 48, the setting that
brings the partition nearest its planned 24,000 cells: at 32 the first
synthesis gave 17,557 cells, of which the deskew buffer took 3,522, so the
partition stays below the plan at every allowed depth. The skew tolerance is
then 40 lane cycles. Each antenna is in
one of three states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - Search
     - Every entry ahead of a marker is discarded as soon as it is
       written. A marker at the head moves to Hold.
   * - Hold
     - The marker stays at the head and later samples are buffered.
       ``align_holding`` is high, ``align_ready`` too with at least 4
       entries, ``align_deep`` with at least ``DESKEW_DEPTH`` - 7 and
       ``align_full`` with at least ``DESKEW_DEPTH`` - 4. On a
       frame start with ``align_release`` the antenna reads its marker and
       moves to Read. On a frame start without it, or on overflow, the
       buffer is flushed and the antenna moves to Search.
   * - Read
     - One entry is read on each tick, and ``align_ready`` is high while
       at least 5 entries are left. A marker at the head is not read and
       moves the antenna to Hold as soon as it gets there, between two
       ticks, so a frame start on the next tick loses no read and the
       latency stays the same. Underflow on a tick, overflow, or a lane
       or core reset abandons the symbols in progress (``ring_abort``),
       flushes the buffer and moves to Search.

The antenna is aligned (``status_aligned``) from a frame start that
releases it until it leaves Read or Hold for Search. The window, the frame
start, the trim and the tolerance are given in the interface document. The
window closes at the latest when the earliest holding marker has waited
``DESKEW_DEPTH`` - 8 lane cycles (``align_deep``), and the frame start
then waits for at most the release margin of 4 entries at the latest
participant, so the fullest buffer at a frame start holds at most
``DESKEW_DEPTH`` - 2 entries and an antenna inside the tolerance never
overflows. At a rejoin the frame start stops waiting for a rejoining
antenna that is not ready as soon as an aligned participant holds
``DESKEW_DEPTH`` - 4 entries (``align_full``), and leaves it out, so an
antenna that comes back beyond the tolerance cannot take the aligned
antennas past that bound either. The trim reads the surplus of every participant out of the
prefix of symbol 0 in extra ticks that the symbol controller gives halfway
between two ticks, so the participant with the latest marker holds 4 or 5
entries at a tick after every frame start, as after the first alignment.
The trim may read the prefix of symbol 0 less 8 samples (with two carriers,
twice the shorter prefix less 8), one sample per extra tick and one per
tick between them, so the decoder rejects a commit whose prefix cannot
hold the DESKEW_DEPTH - 6 extra reads that the fullest buffer needs.
A frame start that waited for a missing antenna therefore leaves the full
tolerance to an antenna that rejoins ahead of the others. The symbol
timing counts the extra samples with the others.

The release reaches ``status_aligned`` at the symbol controller 3 cycles
after ``align_frame_start``, through the feed register, the deskew's state
flop and the feed register back. The controller opens no window in the 4
cycles from the frame start, so an antenna that comes to hold its marker
then, while no antenna shows aligned yet, cannot stop the symbol timing of
the frame that has just started.

Scheduler
~~~~~~~~~

From a frame start the scheduler counts the samples of each carrier. With
one carrier every sample is carrier 0. Symbol j of a carrier starts with
its cyclic prefix of ``cp_normal`` samples, plus ``cp_extra`` when j is a
multiple of ``half_symbols``, followed by N useful samples with index k from
0 to N-1. Cyclic prefix samples are discarded. The settings come from the
``sym_`` ports, which change only on a frame start. The phase of symbol j
is taken from ``sym_phase_c`` and ``sym_marked_c`` on the first useful
sample, and held to the end of the symbol.

Rotator
~~~~~~~

Each useful sample x with index k in a symbol of N = 2^L points and phase P
is rotated by the angle 2 pi phi / 65536, with

    phi = (P - k x 2^(15-L)) mod 65536

so the phase ramp removes the half-subcarrier shift of the uplink signal.
The rotation is a CORDIC, exactly as follows. All shifts are arithmetic.

1. Fold. With q = phi[15:14]: if q is 1 or 2, X = -I, Y = -Q and
   z = phi - 32768; otherwise X = I, Y = Q and z = phi. z is read as a
   16-bit signed number, so it lies in -16384 to 16383.
2. Scale. X and Y are 21-bit signed values shifted left by 2. z is an
   18-bit signed value shifted left by 2, in units of 2^-18 of a turn.
3. Iterate for i = 0 to 15 with A_i = round(atan(2^-i) x 2^18 / (2 pi)):
   if z >= 0 then X, Y, z = X - (Y >> i), Y + (X >> i), z - A_i,
   else X, Y, z = X + (Y >> i), Y - (X >> i), z + A_i.
4. Correct the gain. I' = sat16((X x 19898 + 2^16) >> 17) and
   Q' = sat16((Y x 19898 + 2^16) >> 17), where sat16 limits to -32768 and
   32767.

The constants A_0 to A_15 are 32768, 19344, 10221, 5188, 2604, 1303, 652,
326, 163, 81, 41, 20, 10, 5, 3 and 1.

Top datapath
------------

Rings
~~~~~

Each ring holds 8,192 samples in four 256x256 macros, 8 samples per word
with sample k mod 8 = 0 in bits 31:0. Macro m holds words 256 m to
256 m + 255. The ring is cut into slots of one symbol each.

.. list-table::
   :header-rows: 1

   * - Layout
     - Carrier 0 slots
     - Carrier 1 slots
   * - One carrier of N points
     - 8,192 / N slots over the whole ring
     - none
   * - Two carriers of N points
     - 4,096 / N slots in words 0 to 511
     - 4,096 / N slots in words 512 to 1,023

Each slot is free, filling, ready or granted, and records its carrier,
size, symbol number, frame number and marked flag. A carrier's slots are
used in a circle. A symbol whose first sample finds the next slot not free
is dropped whole and counted. The ring raises the ready flag of a carrier
while one of its slots is ready, and gives a granted slot back as free
after its last word is read. ``ring_abort`` returns the filling slots to
free. After the frame start that activates a new layout, a ring
adopts it in the first cycle in which all its slots are free, and until
then drops every new symbol and counts it. A slot's carrier and size follow
from its number and the layout, which cannot change while the slot is in
use.

Arbiter and FFT input
~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one whole symbol at a time round-robin over the 16
ready flags, from registered flags to a registered grant in one core
cycle. The grant is registered once more beside each ring and beside
``ofe_fft_input`` before they act on it. ``ofe_fft_input`` asks for the
next grant 4 cycles before the slot of the next ring start, early enough
that the next symbol's first sample enters the FFT in the cycle after the
current symbol's last. The granted ring reads one
word every 8 cycles and serializes it. The 8:1 select is pipelined. No
grant is given before the twiddle table is complete.

FFT
~~~

The FFT is a radix-2^2 single-path delay feedback pipeline of 12 stages
with decimation in frequency. It takes one sample per core cycle in natural
order. Every symbol passes all 12 stages. In a symbol of N = 2^L points,
stages with a span of N or more act as plain delays with their butterflies
off, so the latency is the same for every size and symbols of any size can
follow each other without a gap. Each of the five twiddle multipliers takes
6 cycles, and the latency from a symbol's first sample at the FFT input to
its first output is 4,138 core cycles without stalls. The pipeline, the input select and
the ring readers stop together while the output FIFO is almost full, with
the threshold set so that no sample in flight is lost.

Delays of 2,048, 1,024, 512 and 256 samples are in macros that hold two
samples per word (16-bit I and Q each), read and written on alternate
cycles. Delays of 128 samples and fewer are flip-flops behind clock gates.

The output of the FFT for an input symbol x[0..N-1] is defined by the
following steps on the array x, with 16-bit signed I and Q throughout.

For each stage s = 1 to 12, with span D = 2^(12 - s), skip the stage when
2 D > N. Otherwise:

1. Butterfly. In each block of 2 D entries starting at b, for i from 0 to
   D - 1, replace x[b+i] and x[b+i+D] by R(x[b+i] + x[b+i+D]) and
   R(x[b+i] - x[b+i+D]), for I and Q separately, with
   R(v) = sat16((v + 1) >> 1). Only v = 65535 saturates.
2. Trivial twiddle. Only when s is odd: in each block of 2 D entries, each
   entry at offset t with 3 D / 2 <= t < 2 D is multiplied by -j, that is
   (I, Q) becomes (Q, sat16(-I)).
3. Twiddle. Only when s is even and s < 12. When stage s - 1 was skipped
   (the radix-2 start of a 2,048-point symbol), each entry at offset t of
   a block of 2 D entries is multiplied by W_(2D)^(t - D) for t >= D and
   left unchanged otherwise. In every other case let M = 4 D, and in each
   block of M entries multiply the entry at offset t by W_M^e, with
   q = t div D, r = t mod D and e = r x (0, 2, 1, 3)[q].

W_M^e stands for W_4096^(e x 4096 / M). Multiplication by W^e with e = 0
leaves the entry unchanged. Otherwise, with e in units of W_4096 and
(C, S) = T(e),

    I' = sat16((I x C + Q x S + 2^14) >> 15)
    Q' = sat16((Q x C - I x S + 2^14) >> 15)

which is a multiplication by cos(2 pi e / 4096) - j sin(2 pi e / 4096).
After the 12 stages, x[t] holds subcarrier bitrev_L(t), and the values
leave in the order t = 0 to N - 1. Every active butterfly halves its
result, so the transform is scaled by 1 / N. Saturation acts only at full
scale, in a butterfly whose inputs are 32767 and -32768 or in a twiddle
product of magnitude above 32767.

The first multiplier (after stage 2) reads T from the twiddle macro. The
multipliers after stages 4, 6, 8 and 10 use W_1024, W_256, W_64 and W_16
and read constant tables in logic, generated from the same values.

Twiddle table
~~~~~~~~~~~~~

T(e) for e from 0 to 4,095 is built from 513 values Tc[g] and Ts[g], g from
0 to 512, by octant symmetry. With o = e div 512 and g = e mod 512:

.. list-table::
   :header-rows: 1

   * - o
     - C
     - S
   * - 0
     - Tc[g]
     - Ts[g]
   * - 1
     - Ts[512-g]
     - Tc[512-g]
   * - 2
     - -Ts[g]
     - Tc[g]
   * - 3
     - -Tc[512-g]
     - Ts[512-g]
   * - 4
     - -Tc[g]
     - -Ts[g]
   * - 5
     - -Ts[512-g]
     - -Tc[512-g]
   * - 6
     - Ts[g]
     - -Tc[g]
   * - 7
     - Tc[512-g]
     - -Ts[512-g]

The generator in ``ofe_fft`` computes Tc[g] and Ts[g] after every core
reset by a CORDIC in 32-bit arithmetic and writes entries 0 to 511 into the
twiddle macro, two per word, with entry 2 w in bits 31:0 of word w (Tc in
the upper half of each 32 bits). Entry 512 is kept in a register. For each
g:

1. x = 652032874 (round(2^30 / K) for 24 iterations), y = 0,
   z = g x 2^20, in units of 2^-32 of a turn.
2. For i = 0 to 23, with A_i = round(atan(2^-i) x 2^32 / (2 pi)): if
   z >= 0 then x, y, z = x - (y >> i), y + (x >> i), z - A_i, else
   x, y, z = x + (y >> i), y - (x >> i), z + A_i.
3. Tc[g] = (x x 32767 + 2^29) >> 30 and Ts[g] = (y x 32767 + 2^29) >> 30,
   with the product taken exactly (it needs 47 bits).

The generator finishes within 32,768 core cycles after the core reset ends,
and grants wait for it.

Output FIFO
~~~~~~~~~~~

The FIFO holds 128 entries of 64 bits in the two 64x64 two-port macros,
alternating between them. An entry holds ``out_iq``, ``out_index``,
``out_antenna``, ``out_carrier``, ``out_symbol``, ``out_frame``,
``out_first``, ``out_last`` and ``out_marked``. The output ports are driven
by flip-flops. ``out_ready`` passes one gate to the load enables of the
output register and its valid and select flip-flops, since the next value
must load in the cycle of a transfer. The almost-full flag is registered
from the registered count, at 125 entries. The flag is registered once in
the middle of the die and once more beside each ring reader, the input
select and the FFT, so the stall reaches them all in the same cycle, three
cycles after the count. The FFT can deliver one sample in each of these
three cycles, so the FIFO holds at most 125 + 3 = 128 entries.

Configuration and symbol control
--------------------------------

``ofe_cfg_decoder`` takes one packet per core cycle while ``cfg_ready`` is
high, keeps the staged and active settings, and appends phase entries to
the queues in the 32x46 two-port macro, carrier c in addresses 16 c to
16 c + 15. An entry holds the frame number in bits 28:27, the symbol number
in bits 26:16 and the phase in bits 15:0.

``ofe_symbol_ctrl`` makes the sample tick, runs the deskew window, issues
the frame start, counts frames modulo 4 (the first frame after core reset
is frame 0) and follows each carrier's symbol timing as the scheduler does.
At the start of each symbol it searches the carrier's queue as the
interface document states and drives ``sym_phase_c`` and ``sym_marked_c``
before the cyclic prefix ends. Settings made active by a commit reach the
``sym_`` ports, the rings and the FFT on one frame start.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Top port
     - Partition port
     - Period
     - Setup / hold uncertainty
   * - core_clk
     - ``core_clk``
     - ``core_clk``
     - 813.8 ps
     - 25 / 8 ps
   * - lane0_clk to lane7_clk
     - ``lane0_clk`` to ``lane7_clk``
     - ``lane_clk``
     - 8138 ps
     - 250 / 8 ps
   * - scan_clk
     - ``scan_clk``
     - ``core_clk`` and ``lane_clk``
     - 10 ns
     - 250 / 8 ps

The lane clocks are asynchronous to ``core_clk`` and to each other. Each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most
800 ps with ``set_false_path -hold``, never by a clock group. scan_clk takes
the lane clocks' setup uncertainty, since no other figure is given for it.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are held at
0. In ``shift``, ``scan_mode`` is held at 1, every flip-flop of both levels
runs on scan_clk through the nine clock multiplexers, and ``scan_en`` is an
input timed on scan_clk, so gated registers keep their clock in analysis
and the enable's arrival at every scan flop is timed. The constraint files
are in ps and fF.

Every flip-flop has a synchronous reset or none. Scan flops replace plain
flops after floorplan, and chains are stitched by location after global
placement, one clock tree per chain segment, with a lockup latch where a
chain passes from one tree to another. No chain ends on a synchronizer's
first stage.

The top's core_clk tree starts from a BUFx24 beside the clock
multiplexer, which stays beside its pin on the south edge. The flow's tree
builder spreads it from the die's centre to the top's registers, SRAMs and
clock gates; clock gates are not split into copies, since the copies of
the FFT input's pipeline gate missed their enables' setup by up to 433.8 ps
before repair. Clock wires are estimated as M6 throughout the stage,
because the routed trunk is faster than M5 estimates by about a fifth. The
partitions' clock pins are fed separately along the row above their north
edges. The clock gate of the latest sink is fed from a tree net higher up,
through a buffer of its own, as far as its enable's setup slack allows,
which took the FFT input's pipeline gate 50 ps earlier and the balance
target from 828.2 to 777.0 ps on cts-7. Every subtree that ends early is then delayed
by a chain of small buffers to the latest arrival, a clock gate's subtree
first as a whole ahead of the gate and then its leaves by what they still
lack, counting a partition's internal latency from its view, so that the flops of both levels lie
within the skew budget. The lane clock trees are built by the tree builder
from their multiplexers at the partitions' lane pins. Between setup and
hold repair, a register that an input port reaches short of hold gets delay
cells ahead of its data pin alone, within that pin's setup slack, or, where
that pin has no setup slack to spare, ahead of the gate input on the short
path nearest the register that has.

After routing, the top is repaired once more by threshold-voltage swaps
alone. The three threshold voltages of an ASAP7 cell share its footprint
and pin shapes, so no wire changes and no route is needed. Where a register
or SRAM misses hold, the buffers and clock gates above it are swapped
towards SLVT, as long as at most 300 sinks lie below the swapped cell, which
clocks those sinks earlier, and the same is done above a launching register
or partition that is short of setup. Cells of a data path are swapped
towards SLVT for setup and towards RVT for hold, and a capture register that
still misses is stepped to the threshold voltage that gives it the shorter
setup or hold time. A swap is kept only while every path through the
changed cells, and every sink below a changed clock cell, keeps 5 ps. The ECO reads the
constraints again on the extracted wires, because the ports' delays refer
to the register nearest the mean clock arrival of the routed tree.

After the swaps, a session in shift mode lists the endpoints whose hold
slack there lies under 5 ps; a port path's slack in shift mode differs from
the functional mode's by its clock alone (scan_clk's input buffers ahead of
the clock multiplexers), so each listed endpoint gets a functional-mode
target that brings its shift-mode slack to 5 ps. An insertion step then
changes cells and wires where swaps cannot: it clones the driver of each
net whose far pins break a slew limit (60 ps on clock pins, 320 ps on
others, each taken a tenth lower) and hangs the far pins on the clone at
their centre; it moves an input buffer next to its port where a setup path
under the margin spends its time on the port's wire and the port's paths
have 30 ps of hold slack; and it adds delay cells (a BUFx2 tried as RVT,
LVT and SLVT) on the paths short of hold in either mode, each at the data
input nearest the endpoint whose paths have the setup slack for a cell,
kept only while every path through it keeps 5 ps of setup. Where no such
input exists, delay cells that earlier stages put on the endpoint's longest
path for hold are first made faster, one at a time, while every path
through them keeps 17 ps of hold (the margin and the shift mode's 12 ps
less on port paths). The session times its own changes: a net that a new
cell cuts keeps its wire as a load, and the cell carries the wire delay
that its input lost; a moved input buffer drives both wires as a load and
carries the port wire's delay in its late delay only. The new and moved
cells are legalized among the locked routed cells, and the changed nets are
routed incrementally. Before that route, the clock tree's non-default rules
(the layers' own widths at twice their spacing) are taken off the routed
nets: the router, started on the routed top, checks the whole die and reads
the finished clock wires beside the cells' pins against the doubled
spacing, which it cannot clear, while no wire changes when the rules go and
sign-off's DRC checks the technology's own rules. ``TOP_ECO_INSERT=0``
leaves the stage at the swaps.

Floorplan
---------

Data flows from the south edge up and back. The lane pins feed the
partitions along the south edge, the rings sit right behind them, the FFT
runs across the north band, and its output returns down the east side to
the output FIFO beside the ``out_`` pins.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place (um, first estimate)
     - Contents
   * - Die
     - 740 x 411
     - About 1.8 to 1
   * - South band
     - y 6 to 96
     - Partitions 0 to 7 west to east, channels of at most 10 um
   * - Output bay
     - x 684 to 740, y 0 to 100
     - Output FIFO macros, output registers, ``out_`` pins
   * - Ring band
     - y 104 to 280
     - For each antenna a 2 x 2 block of 256x256 macros over its
       partition, pins facing a channel that holds the ring controller
   * - North band
     - y 290 to 411
     - Arbiter and FFT input at the centre, FFT stages and their macros
       running east, decoder and phase table by the ``cfg_`` pins

The lane and output pins are on the south edge in the neighbours' order,
with ``core_clk`` and ``scan_clk`` in the channel between partitions 3 and
4, the middle of the partition row (design review, case C1). The
configuration, reset and other test pins are on the north edge.

Power grid
~~~~~~~~~~

The partition has rails on M1 and M2 and a pair of 0.12 um VDD and VSS
straps on M5 every 2.16 um, which are also its supply pins. The top has the
same rails, M5 straps every 5.4 um, M6 straps every 5.4 um and M7 straps
every 10.8 um, which are the top's supply pins. The M6 straps join the
partitions' M5 pins, and the SRAMs' M4 supply bars join the M5 straps that
cross them. The output FIFO and phase table macros are narrower than the
5.4 um pitch (8.36 and 6.08 um), so they get M5 straps of their own every
1.08 um, joined to the M6 straps above. Without them the phase table was
crossed by one strap of each net and held the top's worst drop (3.4% and
3.6% on final-3); with them the top's drop is 1.6% on VDD and 1.8% on VSS
(final-4), and 1.6% and 1.9% after the threshold-voltage ECO (final-6). The macro grids stand 1 um off the macros, inside the
rows' 2 um halo, so that the M5 straps keep their vias to the first rail
beyond each macro.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen, together with the outline and the pin
order. The die of ``ofe_top`` is 735.0 x 409.0 um (1.80 to 1) and the die of
``ofe_antenna`` is 77.976 x 78.03 um. The partition's width follows from the
ring block above it (two 256x256 macros, the ring channel and the gap
between blocks, an 84.0 um pitch less the 6 um channel). Its height places
the synthesized cells and scan flops at 52%, so that the clock tree and the
repairs bring it close to the 58% target (57.1% on eco-3). The top's
width follows from eight partitions at that pitch and the output bay, and
its height from the aspect ratio of 1.8 to 1, which leaves room above the
ring band for the FFT. The pin order is the one in ``flow/pins``:
``ofe_top.south.txt`` gives the lane and output pins west to east in the
neighbours' order, and ``ofe_top.north.txt`` the configuration, reset and
test pins. The floorplan check (``scripts/check_floorplan.py``) fails on
any other outline.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, which its commit names.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Corners
     - SS 0.63 V 100 C for setup with 5% OCV, FF for hold too
   * - Lane inputs
     - Input delay 3.3 ns maximum and 0.3 ns minimum from ``laneN_clk`` at
       the pin
   * - ``out_`` and ``cfg_`` ports
     - 370 ps and 410 ps outside the block
   * - Gray buses (8 write, 8 read pointers)
     - At most 300 ps skew across bits and 800 ps to the first
       synchronizer flop, at SS and FF
   * - core_clk tree
     - 100 ps skew and 600 ps insertion from the top pin to every flop,
       partitions included
   * - Each lane clock tree
     - 80 ps skew and 600 ps insertion
   * - Vt
     - SLVT at most 28% of cells, LVT first
   * - Partition
     - 58% utilization, M1 to M5, static IR drop 0.5%
   * - Top
     - M1 to M7, channels between partitions at most 10 um, static IR drop
       2.5%
   * - Throughput
     - At most 32,800 core cycles for eight 4,096-point symbols

The 3% IR drop of the requirements is shared as 0.5% inside the partition
and 2.5% at the top, because the two drops add. For the IR analysis the
macros draw 1.5 mW per 256x256, 0.8 mW per 256x64 and 0.4 mW per smaller
macro (estimates).

Known limits
------------

A two-carrier layout allows at most 2,048 points per carrier, and a commit
that asks for more is rejected. A commit is also rejected when the prefix
of symbol 0 is shorter than the latency trim needs, which is
2 x (DESKEW_DEPTH - 6) + 8 samples with one carrier and DESKEW_DEPTH - 2
with two. The block therefore takes no numerology in which a wait for a
missing antenna would outlast the trim. The skew tolerance is DESKEW_DEPTH - 8 lane
cycles. A slip of one sample on an aligned lane without a reset is seen
only when its next marker reaches the head of its buffer. The lane is then
realigned at that frame start and flag 7 is set, but the symbols of the
frame that ended were already sent. A participating antenna whose lane clock
stops before it holds 4 entries delays the frame start until the clock
returns, and a long stop makes the other antennas overflow and lose that
frame (interface document, section Alignment).
