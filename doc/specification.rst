=======================
rop_slice specification
=======================

Design
======

The ``rop_slice`` block is the color blend slice of one render-backend partition.
It takes 2x2 quads of FP32 source colors from the pixel crossbar and blends them into one render-target tile, which it holds in eight single-port 256x64 SRAM banks (``fakeram_256x64``).
The tile is loaded and written back through a fill port and an evict port to the adjacent L2 partition, and the blend state is programmed through an AXI4-Lite register port.
The GPU carries 32 identical slices.

The slice is one flat ASAP7 block, timed at 900 MHz (``core_clk``, 1.111 ns) at SS, 0.63 V, 100 C.
The register block runs on ``cfg_clk`` at half that rate.
Ports and registers are specified in the interface document of this block.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Quad intake
     - ``rop_intake``
     - Quad and fill port registers, quad buffer, fill queue, pixel sequencer
   * - Issue
     - ``rop_issue``
     - Issue queue, hazard compare, in-flight table, job packing, job records, bank scheduling, fill writes, destination and write selects
   * - Factor stage
     - ``rop_factor``
     - Factor selection, one minus source alpha, rounding of sources and factors to the tile format
   * - Blend lane
     - ``rop_lane``, ``rop_fma``
     - Fused multiply-add, pass-1 store, result and hold registers, lane clock gate
   * - Operand network
     - ``rop_operand_net``
     - Read crossbar from the banks to the lanes, forward select, write crossbar from the lanes to the banks
   * - Tile buffer
     - ``rop_tile``, ``rop_bank``
     - Eight banks with their address registers and clock gates, evict engine, command controller
   * - Register block
     - ``rop_regs``
     - AXI4-Lite slave, blend-state slots, tile register, status, configuration side of the command handshake
   * - Wrappers
     - ``rop_sram_256x64``, ``rop_clock_gate``, ``rop_reset_sync``
     - The only modules that instantiate kit cells and macros

The number of blend lanes is the package parameter ``LANES`` of ``rop_pkg``.
It is 3, and the RTL must build and meet this specification at 3, 4 and 5.
Each pixel needs eight lane passes (two per channel), so the peak rate is LANES/8 pixels per cycle.

Size
----

The lane count is the one whose first synthesis, with the flow's own settings, comes nearest the planned size of 52,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - Cells
     - Area, um2
     - Peak rate, pixels a cycle
   * - 3
     - 91,859
     - 11,211.7
     - 0.375
   * - 4
     - 92,059
     - 11,415.8
     - 0.5
   * - 5
     - 148,445
     - 17,634.1
     - 0.625

Cells and area leave out the SRAMs.
LANES 3 is nearest, by 200 cells, and is taken.
The plan assumed that the lanes, the operand network and the factor stage would be about two thirds of the cells and the intake and issue units small.
At LANES 3 the issue unit is 28% of the cells (25,868) and the intake 20% (18,318).
The intake holds four 512-bit quads, the fill queue and the pixel sequencer, 3,576 flops in all.
The issue unit holds the issue queue, the in-flight table with its address compare and the job records, and with three lanes it also packs channels that rotate over the lanes and selects split words from ``hold2_q``, 3,829 flops in all.
These units do not shrink with the lane count, so removing the fourth lane saves 11,102 cells in the lanes and the operand network but adds 10,844 cells to the issue unit.
The per-unit tables are in the synthesis run record.

After the freeze, three timing changes to the issue unit (commits 8e833a2, 3d9532d and b7dd7b0) took it to 21,963 cells, and LANES 3 now synthesizes to 87,604 cells (10,819.4 um2).
The planned size is therefore 88,000 cells.

Tile organisation
=================

The tile register selects one of two formats.

.. list-table::
   :header-rows: 1

   * - Format
     - Size in pixels
     - Pixel width
     - Channel fields of a pixel
   * - FP32
     - 32 wide, 32 high
     - 128 bits
     - R [31:0], G [63:32], B [95:64], A [127:96]
   * - FP16
     - 32 wide, 64 high
     - 64 bits
     - R [15:0], G [31:16], B [47:32], A [63:48]

Both formats fill the 16 KiB of the eight banks exactly.
A TILE write leaves the banks unchanged, so after a format change the old bits are read through the mapping of the new format.
A quad at quad column qx (0 to 15) and quad row qy covers four pixels, numbered row-major.

.. list-table::
   :header-rows: 1

   * - Pixel p
     - x
     - y
   * - 0
     - 2qx
     - 2qy
   * - 1
     - 2qx+1
     - 2qy
   * - 2
     - 2qx
     - 2qy+1
   * - 3
     - 2qx+1
     - 2qy+1

The bank address of a quad is its index in a 16x16 grid of quads, so every pixel access touches one bank pair (FP32) or one bank (FP16), and the four pixels of a quad never share a bank.

.. list-table::
   :header-rows: 1

   * - Format
     - Rows qy
     - Bank address
     - Banks of pixel p
   * - FP32
     - 0 to 15
     - qy*16 + qx
     - 2p holds bits [63:0] (R, G), 2p+1 holds bits [127:64] (B, A)
   * - FP16
     - 0 to 31
     - (qy >> 1)*16 + qx
     - 4*(qy & 1) + p holds the whole pixel

The fill and evict ports move 128-bit tile words, indexed by w from 0 to 1023.
In an FP32 tile, word w = y*32 + x is the pixel (x, y).
In an FP16 tile, with pixel index i = y*32 + x, word w holds pixel 2w in bits [63:0] and pixel 2w+1 in bits [127:64].
Every tile word therefore lives in two banks at one bank address.
For FP32 these are banks 2p and 2p+1 of its pixel.
For FP16 they are banks b and b+1 with b = 4*(qy & 1) + 2*(y & 1), where qy = y >> 1.
The ordering rules below compare fill beats and pixels by this bank address and bank pair.

An FP32 quad with ``quad_y[4]`` set lies outside the tile.
It is accepted and dropped, and it sets the sticky status bit QUAD_DROPPED.
The bank address of such a quad would wrap onto the quad 16 rows above it, which is why it is never blended.
Uncovered pixels (mask bit 0) are not touched, and a quad with mask 0 is accepted and does nothing.

Arithmetic
==========

Results are bit-exact against the reference model in both formats.
The formats are IEEE binary32 and binary16, and the target format t of every operation is the tile format.

Rounding and special values
---------------------------

Every rounding, written RN_t, is round to nearest with ties to even at the precision and the exponent range of t.
Subnormal operands are used at their value and subnormal results are produced.
Nothing is flushed to zero, and overflow gives an infinity as round to nearest does.
There are no exception flags.

Every NaN result is the canonical quiet NaN of the target format, 0x7FC00000 for FP32 and 0x7E00 for FP16, with sign 0.
A NaN operand of any kind gives this NaN, as do the product of zero and infinity and the sum of infinities of opposite sign.
Min and Max are the exception, because a NaN there gives way to a number (see Blend passes).
Note that the factor Zero does not hide a NaN or an infinite operand, because 0 x Inf and 0 x NaN are NaN.

Sources and factors
-------------------

For each pixel the factor stage reads the slot chosen by ``quad_slot``.
Channels R, G and B use the color factors and the color operation of the slot, and channel A uses the alpha factors and the alpha operation.
The source channel s and the source alpha a are FP32 values from ``quad_color``.
The source is rounded once to the target, s_t = RN_t(s), which for an FP32 tile changes only a NaN.

.. list-table:: Factor codes
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Factor
     - Value in format t
   * - 0
     - Zero
     - +0
   * - 1
     - One
     - +1.0
   * - 2
     - SrcAlpha
     - RN_t(a)
   * - 3
     - OneMinusSrcAlpha
     - RN_t(1 - a), the exact difference rounded once
   * - 4
     - ConstColor
     - RN_t(K_c), the slot constant of channel c (K_A for channel A)
   * - 5
     - ConstAlpha
     - RN_t(K_A)
   * - 6, 7
     - Zero
     - +0

The difference 1 - a is formed exactly from the FP32 alpha and rounded once, never from a rounded alpha.
For an FP16 tile the two differ.
With a = 0x39800020 (2^-12 + 2^-30), RN_16(1 - a) is 0x3BFF, while rounding a first gives 2^-12 and then the tie 1 - 2^-12, which rounds to 0x3C00.
An alpha of +1.0 gives +0, and an alpha of +Inf gives -Inf.

Blend passes
------------

Each channel of a covered pixel is one job, computed in two lane passes with the source factor Fs, the destination factor Fd and the destination channel d read from the tile.

* Pass 1 forms p = RN_t(Fs * s_t) from the exact product.
* Pass 2 forms the result r from p and d with one rounding, as given by the operation code of the channel.

.. list-table:: Operation codes
   :header-rows: 1
   :widths: 12 26 62

   * - Code
     - Operation
     - Result r
   * - 0
     - Add
     - RN_t(Fd*d + p)
   * - 1
     - Subtract
     - RN_t(p - Fd*d)
   * - 2
     - ReverseSubtract
     - RN_t(Fd*d - p)
   * - 3
     - Min
     - minimumNumber(p, d)
   * - 4
     - Max
     - maximumNumber(p, d)
   * - 5, 6, 7
     - Add
     - as code 0

Add, Subtract and ReverseSubtract are fused, so the product Fd*d is exact and the sum is rounded once.
The sign of the product is sign(Fd) xor sign(d).
Subtraction negates the subtrahend and adds.
When the exact sum is zero the result is +0, except that the sum of two negative zeros is -0.
For example, Add with p = -0 and Fd*d = -0 gives -0, Add with p = +0 and Fd*d = -0 gives +0, and ReverseSubtract with Fd*d = -0 and p = +0 gives -0.

Pass 1 is computed by the same datapath with the addend -0, which returns every product unchanged, including -0.

For Min and Max the factor stage forces Fs to One, so p = s_t and the factors play no part.
From release 1.2, Min and Max are minimumNumber and maximumNumber of IEEE 754-2019, with -0 ordered below +0.
When neither operand is a NaN, the result is the smaller or the larger operand itself, bit for bit.
When exactly one of p and d is a NaN, of any kind (quiet or signalling, with any sign and payload), the result is the other operand, bit for bit.
Only when both are NaN is the result the canonical NaN of the target format.
Clamp acts on the result as for the other operations, so a NaN result stores +0.
Release 1.1 gave the canonical NaN for Min and Max whenever either operand was a NaN.

Pass 1 already turns a NaN source into the canonical NaN, because RN_t gives the canonical NaN for a NaN source of any kind and One x NaN is NaN.
The NaN that Min and Max meet in p is therefore always the canonical one.
A signalling NaN or a NaN with another payload reaches them only as d, where a fill beat has stored it, since no operation stores such a NaN.
For an FP16 tile, p is the source rounded once to FP16, and Min and Max compare that value, not s.
The source 0x3F801000 (1 + 2^-11) gives p = 0x3C00, 0xB3000000 (-2^-25) gives p = 0x8000 (-0), and 0x477FF000 (65520) gives p = 0x7C00 (+Inf).

A tile word filled with NaNs can therefore stand for "no value yet".
The first Min or Max that brings a number stores that number, clamped where clamp is on, and every later draw keeps the smaller or larger of the stored number and p, over any number of draws.
With clamp off, a draw whose source is a NaN leaves a stored number unchanged and turns a stored NaN into the canonical NaN.
With clamp on, the same draw on a stored NaN gives the canonical NaN, which clamp stores as +0, so the word holds a number from then on and a later Min keeps +0 against every positive number.

The table gives worked cases.
The source s is the FP32 value at ``quad_color``, d is the destination field as the tile holds it, and every result holds for Min and for Max alike.

.. list-table:: Min and Max with NaN operands
   :header-rows: 1
   :widths: 9 13 11 11 8 16 16 16

   * - Format
     - Source s
     - p
     - d
     - Clamp
     - Case
     - Result, release 1.2
     - Result, release 1.1
   * - FP32
     - 0x7FC00000
     - 0x7FC00000
     - 0x3F000000
     - off
     - p a NaN
     - 0x3F000000
     - 0x7FC00000
   * - FP32
     - 0x3E800000
     - 0x3E800000
     - 0xFFC12345
     - off
     - d a NaN with a payload
     - 0x3E800000
     - 0x7FC00000
   * - FP32
     - 0xFFC12345
     - 0x7FC00000
     - 0x7FA5A5A5
     - off
     - both NaN
     - 0x7FC00000
     - 0x7FC00000
   * - FP32
     - 0x7F800001
     - 0x7FC00000
     - 0xBFC00000
     - off
     - signalling source
     - 0xBFC00000
     - 0x7FC00000
   * - FP32
     - 0x40000000
     - 0x40000000
     - 0x7F800001
     - off
     - signalling d
     - 0x40000000
     - 0x7FC00000
   * - FP32
     - 0x7FC00000
     - 0x7FC00000
     - 0x80000000
     - off
     - NaN against -0
     - 0x80000000
     - 0x7FC00000
   * - FP32
     - 0x7FC00000
     - 0x7FC00000
     - 0x80000000
     - on
     - NaN against -0
     - 0x00000000
     - 0x00000000
   * - FP32
     - 0x00000000
     - 0x00000000
     - 0x7FC00000
     - off
     - NaN against +0
     - 0x00000000
     - 0x7FC00000
   * - FP32
     - 0x00000001
     - 0x00000001
     - 0xFFFFFFFF
     - off
     - subnormal against NaN
     - 0x00000001
     - 0x7FC00000
   * - FP32
     - 0x40000000
     - 0x40000000
     - 0x7FC00000
     - on
     - NaN against 2.0
     - 0x3F800000
     - 0x00000000
   * - FP32
     - 0x7FC00000
     - 0x7FC00000
     - 0xBFC00000
     - on
     - NaN against -1.5
     - 0x00000000
     - 0x00000000
   * - FP32
     - 0x7F800001
     - 0x7FC00000
     - 0xFFC12345
     - on
     - both NaN
     - 0x00000000
     - 0x00000000
   * - FP16
     - 0xFFC12345
     - 0x7E00
     - 0x3800
     - off
     - p a NaN
     - 0x3800
     - 0x7E00
   * - FP16
     - 0x3F801000
     - 0x3C00
     - 0xFE55
     - off
     - d a NaN with a payload, s rounded
     - 0x3C00
     - 0x7E00
   * - FP16
     - 0x7F800001
     - 0x7E00
     - 0x7D01
     - off
     - both NaN, both signalling
     - 0x7E00
     - 0x7E00
   * - FP16
     - 0xC0000000
     - 0xC000
     - 0x7C01
     - off
     - signalling d
     - 0xC000
     - 0x7E00
   * - FP16
     - 0xB3000000
     - 0x8000
     - 0x7E00
     - off
     - NaN against -0, s rounded
     - 0x8000
     - 0x7E00
   * - FP16
     - 0xB3000000
     - 0x8000
     - 0x7E00
     - on
     - NaN against -0
     - 0x0000
     - 0x0000
   * - FP16
     - 0x7FC00000
     - 0x7E00
     - 0x0000
     - off
     - NaN against +0
     - 0x0000
     - 0x7E00
   * - FP16
     - 0x33800000
     - 0x0001
     - 0xFFFF
     - off
     - subnormal against NaN
     - 0x0001
     - 0x7E00
   * - FP16
     - 0x7FC00000
     - 0x7E00
     - 0x83FF
     - off
     - NaN against a subnormal
     - 0x83FF
     - 0x7E00
   * - FP16
     - 0x477FF000
     - 0x7C00
     - 0x7E00
     - off
     - NaN against +Inf, s rounded
     - 0x7C00
     - 0x7E00
   * - FP16
     - 0x477FF000
     - 0x7C00
     - 0x7E00
     - on
     - NaN against +Inf
     - 0x3C00
     - 0x0000
   * - FP16
     - 0x7FC00000
     - 0x7E00
     - 0x7D01
     - on
     - both NaN
     - 0x0000
     - 0x0000

Clamp
-----

When the slot enables clamp, it is applied to r after every operation and never to p.

.. list-table::
   :header-rows: 1

   * - r
     - Stored value
   * - NaN
     - +0
   * - below zero (including -Inf) or -0
     - +0
   * - above +1.0 (including +Inf)
     - +1.0
   * - any other value
     - r

FP16 results are stored as 16-bit encodings in their channel field.

Pipeline
========

Cycles are ``core_clk`` cycles.
A signal ``phase`` toggles every cycle and is cleared by the logic reset.
Issue cycles are those in which ``phase`` is 1.
After a core reset the first of them is the cycle that starts at the sixth ``core_clk`` edge after ``core_rst_n`` is released (the first edge in test mode), which is also the cycle in which ``quad_ready`` rises unless a command holds it low as given under Commands.
Pass-1 cycles are of one parity and pass-2 cycles of the other.

Stages
------

Quads enter the quad buffer and fill beats the fill queue.
The pixel sequencer takes at most one item per cycle, either a covered pixel or a fill beat, and passes it through the factor stage into the issue queue of ISSUE_DEPTH items.
A quad with no covered pixel, or one that is dropped, leaves the quad buffer in one sequencer cycle, in which no item is emitted, and needs no queue credit.
The factor stage works on each pixel ahead of the hazard compare.
This is safe because the slot state cannot change while any quad is buffered or any pixel is in flight (see Commands), so factors computed for a pixel that then waits stay valid.
Jobs issue from the queue into the lanes on every other cycle.
The table gives the cycles of one job relative to its issue cycle n for LANES 4, for an item that does not wait in the issue queue.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Stage
     - Cycle
     - Work
   * - A
     -
     - Quad or fill port register at the pins
   * - B
     -
     - Quad buffer or fill queue write
   * - S
     - n-4
     - Pixel sequencer
   * - X1, X2
     - n-3, n-2
     - Factor stage (``rop_factor``), latency 2
   * - H
     - n-1
     - Hazard compare against the in-flight table, in-flight entry assigned, item and hit written into the issue queue
   * - I
     - n
     - Issue from the front of the queue, lanes booked for both passes
   * - O1
     - n+1
     - Pass-1 operands into the lane operand register
   * - F1 to F5
     - n+2 to n+6
     - Pass 1 (t1 = n+2)
   * - R
     - n+7
     - Bank read, address register loaded at the end of n+6, SRAM samples at the end of R, p in the result register
   * - O2
     - n+8
     - Destination through the read crossbar and forward select into the operand register, p from ``hold1_q``
   * - F1 to F5
     - n+9 to n+13
     - Pass 2 (t2 = t1+7)
   * - W
     - n+14
     - Result register through the write crossbar onto the SRAM write-data pins, SRAM samples at the end of W

Stages A to H are not timed against issue, because a quad can wait in the buffer and an item can wait in the issue queue.
A bank word is written in cycle W = t2 + 5 of the last job of that word.
The bank address register is loaded one cycle ahead of every read and write.

Bank reads for blends fall on the parity opposite to issue and bank writes on the issue parity, so a pixel's read (n+7) and its write (n+14) never collide.
A fill beat writes its two banks on the issue parity, in a cycle in which no pixel writes them (see Fill ordering).
Evict reads run only while the slice is drained, so they meet no other bank access.

Lanes, jobs and packing
-----------------------

A job is one channel of one pixel.
Issue is in queue order, and each issue cycle considers the two items at the front of the issue queue.
A fill beat and a pixel can issue together in either order, and a fill beat uses no lane.
Up to LANES jobs are packed into lanes 0 to LANES-1 in order, first the jobs left of the pixel that has started issuing and then the jobs of the next pixel.
A pixel's jobs are taken in channel order, and its share of an issue cycle ends at the first job that is not ready (see Dependent-blend bound) or finds no free lane.
The second item is considered only when the first issues all its remaining jobs in that cycle, so an item behind a started pixel waits for that pixel's last jobs.
The remaining jobs of a started pixel always issue in the next issue cycle.
Both passes of a job run in the same lane, with pass 2 exactly 7 cycles after pass 1.
Each lane alternates strictly between a pass-1 F1 cycle and a pass-2 F1 cycle.

With LANES 4 a pixel always takes all four lanes at once, with channel c in lane c, and two pixels never share an issue cycle.
With LANES 3 or 5 the channels rotate through the lanes, and a pixel can span two issue cycles.
A second pixel takes the lanes that the first leaves.
It never shares an issue cycle with a pixel whose banks overlap its own, because their reads and writes would need one bank in the same cycle, and never with the pixel it depends on.
The lanes left over in such a cycle stay idle.
A bank word whose channels issue in two issue cycles is a split word.
A split word is written once, when its last channel is done, and the earlier channels wait in their lanes' ``hold2_q`` until then.

.. list-table::
   :header-rows: 1

   * - LANES
     - Jobs per issue cycle
     - Peak pixels per cycle
     - Split words
   * - 3
     - 3
     - 3/8
     - yes
   * - 4
     - 4
     - 1/2
     - no
   * - 5
     - 5
     - 5/8
     - yes

Destination source
------------------

A pixel D that hits an in-flight pixel P (same bank address and bank) takes each destination channel according to the gap g = t2(D,c) - t2(P,c).
Because every pass-2 F1 cycle has the same parity, g is always even and a gap of 7 never occurs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Gap g
     - Source of d at O2
   * - 2, 4
     - Never occurs, D waits
   * - 6
     - ``res_q`` of the lane that ran P's channel c
   * - 8
     - The bank, or ``hold2_q`` of P's lane when P's word is split and not yet written
   * - 10 or more
     - The bank

P's word is split and not yet written when channel c of P issued in P's first issue cycle and another channel of that word in its second.
The word is then written at W of the later job, two cycles after W of channel c, and a bank read by D at a gap of 8 would come one cycle too early.
A channel that issued in P's second issue cycle is the last of its word, so D reads it from the bank at a gap of 8.
The select is computed from registered hit information and is itself registered before O2.

Dependent-blend bound
---------------------

A job of D may issue only if t1(D,c) >= t1(P,c) + 6.
A pixel whose producer is still too young waits at the front of the issue queue.
The wait is taken in whole issue cycles and nothing else holds the front of the queue, so a job that waits for its producer issues with t2(D,c) = t2(P,c) + 6 exactly.
This meets the requirement that a pass 2 waiting for a same-pixel result starts no more than 6 cycles after that result's pass 2 started.
A pixel that arrives too late to wait is not held, and its gap is 8 or more.
The bound leaves no stage to spare between O2 and F5, so denormal handling, rounding, clamp, NaN and the forward select must fit in F1 to F5 and O2.
An assertion in the RTL checks that a job held back by its producer issues at a gap of exactly 6.
A second assertion checks that a pixel spans at most two issue cycles (LANES 3 and 5).

Job records
-----------

Every issue cycle starts one job record, which moves one stage per cycle for 14 stages (15 with split words).
It carries each lane's job (channel, word-last and pixel-last flags, forward and hold flags, source lane) and the bank address, bank, format and in-flight entry of up to two pixels (one at LANES 4).
Every later action on the banks and the lanes is decoded from the record at a fixed stage k, which is cycle n+k.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Action
   * - 6
     - Bank read request, which loads the address register for R. Jobs that take their destination from a lane do not read the bank.
   * - 7
     - Destination select, registered for O2
   * - 12
     - Banks that pixels write in n+14, checked by a fill beat issuing in n+12
   * - 13
     - Bank write request and write select, registered for W
   * - 14
     - Retirement of the pixel's in-flight entry by its pixel-last job
   * - 15
     - Write select of the earlier channels of a split word from ``hold2_q`` (LANES 3 and 5)

Hazards and ordering
====================

In-flight table
---------------

A pixel takes an in-flight entry when it enters the issue queue at H and keeps it until its last bank write.
Entry indices are assigned in order from a ring of FLIGHT_ENTRIES = 2*LANES+8 entries.
Pixels retire in order, so the busy entries are contiguous in the ring, the entry after the youngest is the one to assign, and the ring needs no search.
Fill beats take no entry.

At H a pixel is compared by bank address and bank with every entry that is assigned and not retired, whether its pixel still waits in the queue or has issued.
Items enter the queue in acceptance order, so the compare sees every older pixel.
A new pixel supersedes the visible entry of the same bank address and bank, so at most one entry per pixel position is visible and the hit is a plain OR of one-hot matches.
The hit is kept with the pixel in the queue.

The hit stays valid while the pixel waits.
An entry index can only be reassigned to a younger item, which cannot issue first, and an entry that has retired is seen as no longer busy, so the waiting pixel then reads the bank.

The sequencer emits an item only when the issue queue, counted before the issue of that cycle, plus the items in the sequencer, factor and H stages stay within ISSUE_DEPTH, and the busy entries plus the pixels in those stages stay within FLIGHT_ENTRIES.
Neither the queue nor the ring can overflow.

Fill ordering
-------------

Fill beats are items in the same ordered stream as quads, so fill writes and blends of one pixel take effect in acceptance order.
Every quad and fill beat carries a tag of its acceptance order, and a fill beat and a quad accepted in the same cycle are ordered fill first.
The sequencer takes the older of the quad-buffer head and the fill-queue head by their tags.
The fill queue (FILL_DEPTH 4) holds the data of each beat until the beat issues, while the beat itself passes the factor stage and H as an item without arithmetic.
At H a fill beat records the visible entries at its bank address in either bank of its pair.

A fill beat issues in an issue cycle n and writes its two banks in n+2, which is a write-parity cycle.
It issues only when no older pixel with the same bank address and bank pair is still in flight and neither bank is written by a pixel in n+2.
At most one fill beat issues per issue cycle, so the peak fill rate is one 128-bit beat every two cycles.

Every younger pixel reads the bank at its own n+7 or later, after the fill write.
Pixels therefore never wait for fill beats, and fill beats are never producers of a hit.
A fill beat waits only for older pixels, and younger items cannot pass it in the queue, so it cannot starve and the ordering cannot deadlock.

Pixels write their banks in n+14 and keep their in-flight entry through that cycle.
A fill beat at the front of the queue therefore issues no later than the first issue cycle that is at least 14 cycles after the last job of the last older pixel on its banks and at least 16 cycles after the last job of the last older pixel on its own word.
Until then the items behind it wait as well, beats for other banks included.

In a stream of single-pixel quads at the peak rate on the beat's bank pair, every older pixel writes the beat's banks.
Let k be the number of issue cycles of one such pixel, 2 at LANES 3 and 1 at LANES 4 and 5.
When the beat is taken, the older pixels still to issue are at most QUAD_DEPTH in the quad buffer and ISSUE_DEPTH in the sequencer, factor and H stages and the issue queue, and under the schedule above the last of them issues its last job at most 2k(QUAD_DEPTH + ISSUE_DEPTH) - 4 cycles after the edge that takes the beat.
The beat frees its fill queue entry in its issue cycle, and the fill port can take a beat again at the second edge from the start of that cycle.
The fourth beat offered behind it is then taken at most 2k(QUAD_DEPTH + ISSUE_DEPTH) + 14 cycles after it, and 2 cycles sooner when no older pixel is on the beat's own word.
That is 46, 30 and 38 cycles at LANES 3, 4 and 5, at either issue parity, and a fill beat offered behind a full fill queue is held at the port, with ``fill_valid`` high and no transfer, for at most 4 cycles less.

Commands
========

The register block sends four commands to the core over a four-phase request and acknowledge: FLUSH, CLEAR, SLOT and TILE.
A SLOT or TILE value is landed in the live register in the ``cfg_clk`` cycle in which the acknowledge is seen, together with the B response of the write.
The next command is raised only after the acknowledge has fallen.

The slice is drained when every quad and fill beat it has accepted has been written to the banks.
That is, the port registers, quad buffer, fill queue, sequencer, factor stage, issue queue and job records are empty and no in-flight entry is busy.
The evict engine is idle when it has no read in progress and its queue and port register are empty.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Core action
   * - FLUSH
     - Taken when no flush is active and the evict engine is idle, and acknowledged at once. The flush then waits until the slice is drained. The evict engine reads words 0 to 1023 in order, with the base and format captured when the flush was taken. When the last read has been issued the flush ends and intake resumes, while the evict queue may still be draining.
   * - CLEAR
     - Clears QUAD_DROPPED and acknowledges.
   * - SLOT
     - Pauses quad and fill intake, waits until the slice is drained, and acknowledges. The pause lasts while the acknowledge is high and ends when the request falls.
   * - TILE
     - As SLOT, but also waits until no flush is active and the evict engine is idle.

``quad_ready`` and ``fill_ready`` are computed from the next state of the pause and flush flags, so they fall in the cycle after the core takes a FLUSH or sees a SLOT or TILE request.
A command request reaches the core at the second ``core_clk`` edge after the edge that takes the later of AW and W, unless the acknowledge of the previous command is still high.
After a core reset the core first sees a request in the cycle in which its logic leaves reset, the cycle before the first issue cycle, whether the command was pending across the reset or written during it.
During a SLOT or TILE write, and for a FLUSH that the core takes at once, no quad or fill beat is taken after the third ``core_clk`` edge from the edge that takes the write.
Every quad and fill beat accepted before then is drained before the command acts.
The evict engine starts when the slice is drained and reads one tile word (a bank pair) per cycle, as long as its queue of EVICT_DEPTH words has room for the reads in flight.
If the request falls before it has been acknowledged, which happens only at a configuration reset, the core ends any pause and does not acknowledge.

A SLOT or TILE write taken while the core logic is out of reset, only fill beats arrive and no flush is active raises ``axi_bvalid`` at most 14 cycles after the edge that takes the later of its AW and W transfers.
At most FILL_DEPTH beats are then left to drain, and they issue one per issue cycle.
Quads taken before the pause add the time their pixels need to be written.
``quad_ready`` and ``fill_ready`` are still low in the first ``core_clk`` cycle of ``axi_bvalid`` and high in the next ``core_clk`` cycle, so neither port stays closed until a stream on the other has ended.
The 14 cycles were measured on the RTL at LANES 3, 4 and 5 and are held as a rule by the format phase of the commands run.

The result is that every quad accepted before the B response of a SLOT or TILE write uses the old value and every quad accepted after it uses the new one.
The same holds for fill beats and a TILE write.
A quad or fill beat accepted before the B response of a FLUSH write is in that flush's eviction, and none accepted later is.
A TILE write waits until the last word of a flush has been taken at the evict port, and the base is captured at flush start, so all 1024 words of one flush go to one tile address.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.111 ns
     - Everything except the register block
   * - ``cfg_clk``
     - 2.222 ns
     - Register block and the AXI4-Lite port

``cfg_clk`` is divided by two from ``core_clk`` at the GPU top and its rising edges coincide with every other rising edge of ``core_clk``.
The two clocks are timed together as synchronous clocks and there are no synchronizers between them.
A one-cycle pulse in the ``cfg_clk`` domain spans two ``core_clk`` cycles, which is why commands cross as a four-phase handshake that each side acts on once.

Resets
------

Each domain has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``, asserted asynchronously.
A reset must be held for at least two cycles of its own clock.
Each domain has a ``rop_reset_sync``.
The reset clears two flops asynchronously, and both assertion and release then pass through three plain flops (``s1``, ``s2``, ``s3``).
The port stage is taken from ``s2`` and the logic stage from ``s3``.

* The port stage resets the handshake flops (``quad_ready``, ``fill_ready``, ``evict_valid`` and the AXI ready and valid outputs).
* The logic stage resets every other flop that has a reset.

On assertion the handshake flops take the reset one edge before the logic behind them.
A transfer accepted on that edge is taken by logic that is not yet in reset, and it is then treated like any transfer in flight at the reset.
No port accepts a transfer while the logic behind it is in reset, and ready outputs stay low until that logic has left reset.
``quad_ready`` and ``fill_ready`` are computed with the logic reset, so they stay low for one more cycle, and longer while a command holds them low as given under Commands.
The first cycle in which a ready output is high after a reset accepts a transfer normally.

All resets are synchronous at the flops, because the ASAP7 scan flops have no asynchronous reset.
Datapath registers have no reset.
Every functional clock gate has its enable forced on while the logic reset is asserted, so that control flops behind closed gates see the reset.
The logic reset lasts at least two edges after the gates open, for any length of reset input.
Valid bits of the pipelines are on the free-running clock.

With ``test_mode`` set, both stages follow the reset input directly.

A reset of one domain alone clears only its own side of the command handshake.
A core reset alone therefore repeats only a command that was still pending, and a configuration reset alone never invents one.
The effect of each reset on the tile, the pixels in flight and the registers is given in the interface document.

Clock gates
-----------

Every clock gate is ``rop_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with its test enable on ``scan_en``.
There is one gate per lane, on the lane's data registers, and one per bank, which drives the SRAM clock pin.
The RTL may add gates per pipeline stage.
A gate's enable must come from the stage whose data the gated registers capture in that cycle.
An enable taken one stage early or late passes functional tests that reset the datapath between tests, which is why the datapath has no reset and the sparse testbench run never resets it.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - As above
   * - shift
     - 1
     - 1
     - Both clocks at 10 ns (100 MHz)

Scan is inserted after synthesis in eight chains of equal length, within one flop, stitched by placement.
``scan_in`` and ``scan_out`` are unused and tied to 0 in the RTL.
The five flops of each reset synchronizer are on no chain.
A lockup latch (``DLLx1``) is placed wherever a chain passes from flops of one clock to flops of the other.

Floorplan and clocking
======================

Regions
-------

Data enters in the west and tile traffic leaves in the east, so the block is laid out along that axis.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West strip, full height, about 30 um wide
     - Quad port registers at the pins, quad buffer, pixel sequencer, in-flight table, register block in the south-west corner
   * - North and south edges, east of the strip
     - Two rows of four banks, flush with the core edge
   * - Middle band between the bank rows
     - Factor stage, operand network and the lanes, with the lanes side by side at the centre so that forwarding stays within a few microns
   * - East end of the middle band
     - Fill port registers and fill queue, evict engine and evict port registers, at the east pins

The lanes, the operand network and the factor stage hold about two thirds of the logic.
The regions are sized from the per-unit area table of the first synthesis, and the middle band is kept near 60% local density.
The middle band reaches west to meet the intake strip.

Bank rows
---------

The ``fakeram_256x64`` is 16.72 um wide and 42.0 um high, with its pins on one long edge on M4.
The banks are placed in orientations that keep those pins horizontal (N, FN, S or FS).
In each row the banks are paired so that the pin edges of two banks face one vertical channel.
The channel holds the ``rop_bank`` address register and the bank clock gate of both banks.
A row of four banks is 66.9 um of bank width plus its two channels, and the two rows take 84 um of the height.
Halos, channel widths and the orientation of each bank are chosen from the pin map and recorded with the floorplan run.
The operand network is the expected congestion hotspot, and the congestion map and the lane-to-bank wire lengths at global placement decide the channel widths and whether the rows move closer to the lanes.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - Quad port
     - 529
   * - East
     - Fill and evict ports
     - 302
   * - South
     - AXI4-Lite, clocks, resets, ``scan_en``, ``test_mode``, scan ports
     - 128

The west edge gives about 0.28 um of edge length per quad pin, so the quad pins are spread over its full height.
Every output leaves a flop placed at its pin.
Signals route on M1 to M7.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 straps that also cross the SRAMs (whose supply pins are M4 stripes), and a mesh on M8 and M9.
M8 and M9 carry only supply, and the block's supply pins are its M9 straps.
For the static IR-drop limit of 3% per rail, the block is fed at points on a 40 um grid on M9, one point per rail in each grid cell, never along the whole of every strap.
Each SRAM counts at 3 mW when active, in addition to the power in its Liberty.

Clock tree
----------

The ``core_clk`` root enters on the south edge, at the west end of the gap between the two south bank pairs.
The SRAM clock pins are driven by their bank gates and balanced with the register tree, not by a separate macro tree.
``cfg_clk`` has its own small tree in the south-west corner, balanced to the same insertion delay as ``core_clk`` because the paths between the two domains are timed as synchronous.
Flops and clock buffers are LVT.
The skew between any two sinks of ``core_clk``, including the SRAM clock pins, and between the two trees comes out of the margin that the cycle budgets below leave each stage for wires and clock.
Skew and insertion delay are measured once the trees are built, on the extracted layout, against these targets.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - ``core_clk`` skew over all sinks, SRAM clock pins included
     - 60 ps
     - 40 ps
   * - ``core_clk`` insertion delay, latest sink
     - 400 ps
     - 250 ps
   * - Difference between the middle insertion delays of ``cfg_clk`` and ``core_clk`` (halfway between earliest and latest sink)
     - 30 ps
     - 20 ps

The skew target is half of the 0.12 ns that the cycle budgets leave each stage for wires and clock.
An insertion delay of 400 ps carries a 5% derate on each side of a path only where launch and capture branches part, which keeps the derate's share of a stage within about 0.04 ns.
The difference between the trees is the skew of every path between the two domains, so it is held to half the skew target.

Spare cells
===========

From release 1.4 the base layers hold spare cells, so that a later change of function can be made in metal alone.
The spares are placed by an ECO on the routed database of release 1.3, between the cells already there, and take the place of fill and decap.
They are not part of the planned size, and no existing cell is moved, resized or removed for them.
Every spare and every tie cell that holds a spare's inputs has an instance name that begins with ``spare_``.

Fixes
-----

The spares are sized for four fixes that a block like this one is likely to need.
Each is worked below to the cells that it takes.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Fix
     - Cells
     - Where
   * - New revision byte of ID
     - ``ID_VALUE`` is a constant, so synthesis folds its bits into the read data of ``axi_rdata``. Each ``axi_rdata`` flop takes D from one gate (an OA211 in release 1.3) that also holds the word while a read waits and clears it in reset, so a change goes on that gate's read-value input, never on D. A bit that goes from 0 to 1 is ORed with the ID select there (one AO21 with both A inputs on the select). A bit that goes from 1 to 0 is ANDed there with the inverse of the select qualified by ``ar_fire`` (one NAND2 for the byte and one OA21 a bit). Where no net carries the select ``read_word == WORD_ID`` alone, it is decoded again from the ten zero bits of ``axi_araddr[11:2]`` by two NOR3, three NOR2 and two NAND2. Eight bits at most take 8 AO21 or OA21, 1 NAND2 and up to 7 decode gates, 16 cells.
     - Register block
   * - Changed decode of one factor or operation code
     - The quad's slot is selected in the intake before any code is decoded, so one copy of the change serves all four slots. The old code is remapped to the new one at the inputs of the factor stage's x1 to x2 code registers (``mid_color_src`` and the others): a match of the 3-bit old code (one NAND3 or NOR3 and up to two INV), and one gate for each bit in which the two codes differ. That gate is an AO21 for a bit that goes to 1, an OA21 for one that goes to 0, or an XOR2 of the bit and the match for either, since the old bit is known whenever the match is true. A factor code is held in four fields (source and destination, color and alpha) and an operation code in two, so the worst case is 4 x (1 + 2 + 3) = 24 cells.
     - Factor stage
   * - Sticky STATUS bit
     - A new bit with its own flop on ``core_clk``, set by a core event and cleared by the CLEAR command and the core logic reset, like QUAD_DROPPED in ``rop_tile``. The flop is a spare SDFHx1, which has only QN and no reset, so it stores the inverse and QN is the bit: D = OAI21(set, QN, keep), with keep = NOR2(clear, INV(``core_logic_rst_n``)). Where no net carries the one-cycle CLEAR alone, it is decoded from ``cmd_req``, ``cmd_ack`` and the command kind by one NOR3 or NAND3 and an INV. The flop's CLK joins a free-running ``core_clk`` leaf near the set signal, one behind no clock gate, because CLEAR lasts one cycle in which the lanes and banks are normally idle and their gated clocks stopped. The bit reaches the STATUS read through the register block's read-value input as in the ID fix (one AO21, and a decode of the STATUS word where no select net exists), with spare BUFx2 on the way as repeaters, one for each cluster it passes. The path from ``core_clk`` to ``cfg_clk`` has one ``core_clk`` cycle, and the existing QUAD_DROPPED path keeps 804 ps of it at SS. Cells: 1 flop, 1 OAI21, 1 NOR2, 1 to 2 INV and up to 2 decode gates near the set signal, and 1 AO21 with its decode in the register block.
     - Next to the set signal, and the register block
   * - One gate in a lane's dependent-blend loop
     - One gate added on a net between F1 and F5 or at O2 of one lane, such as a qualifying term on a forward select or a special-value flag: one NAND2, NOR2, AOI21, OAI21 or INV, in SLVT, within the short reach given below.
     - Lanes

Mix
---

A logic cluster holds one set of the kinds that the four fixes use, in the masters and threshold voltage that the design itself uses most.
Flops and most logic of the design are LVT, so the logic cluster is LVT, and its flop is the design's own SDFHx1.
The design builds its multiplexers from AO22 and AO222 cells, so the spare multiplexer is an AO22 with an inverter.
None of the four fixes gates a clock, so there is no spare clock gate.
A fix that adds a register with an enable uses an AO22 as its hold multiplexer instead.
Wherever lane cells lie, fast sets of SLVT cells only serve the loop.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Logic cluster
     - Fast set
   * - Inverter
     - INVx1
     - 2 (LVT)
     - 1 (SLVT)
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 1 each (LVT)
     - 1 each (SLVT)
   * - NAND3, NOR3
     - NAND3x1, NOR3x1
     - 1 each (LVT)
     -
   * - AND-OR and OR-AND, inverting
     - AOI21x1, OAI21x1
     - 1 each (LVT)
     - 1 each (SLVT)
   * - AND-OR and OR-AND
     - AO21x1, OA21x2, AOI22x1
     - 1 each (LVT)
     -
   * - Multiplexer
     - AO22x1
     - 1 (LVT)
     -
   * - XOR
     - XOR2x1
     - 1 (LVT)
     -
   * - Buffer
     - BUFx2
     - 1 (LVT)
     -
   * - Scan flop
     - SDFHx1
     - 1 (LVT)
     -
   * - Tie
     - TIELOx1
     - 1 (LVT)
     - 1 (LVT)
   * - Total
     -
     - 16 cells, 7.18 um of row
     - 6 cells, 1.84 um of row

Clusters
--------

The core is divided into a grid of 8 x 8 squares, each 22.835 um wide and 21.465 um high.
Each square that holds a logic cell of release 1.3 gets one logic cluster, placed in the free rows nearest the centre of the square and within the square.
Each quarter of a square that holds a lane cell also gets a fast set, nearest the centre of the quarter and within it, whichever unit holds most of the square.
Logic cells here are all cells but buffers, ties, taps, fill, decap and the cells of the clock trees.

Each square takes its region from the unit that holds most of its logic cells in release 1.3.
With the layout of release 1.3 that gives 63 logic clusters and 98 fast sets.

.. list-table::
   :header-rows: 1

   * - Region
     - Squares with a logic cluster
   * - Lanes
     - 17
   * - Factor stage and operand network
     - 7
   * - Issue and intake
     - 27
   * - Bank interfaces, fill and evict
     - 8
   * - Register block on ``cfg_clk``
     - 4

The 63 clusters hold 945 spares and the 98 fast sets 490, with 161 ties.
The 1,435 spares are 1.8% of the 80,967 logic cells of release 1.3, above the usual 1% because of the fast sets, which take a third of them for the loop alone.
The logic clusters alone are 1.2%.
The spares and ties cover 171 um2, 0.71% of the free area, which fill and decap give up.

The lanes are not where the floorplan's regions first put them, because the placer spread them along the east half and into the gap between the north bank pairs, and the grid follows the placement rather than the plan.
Each logic cluster holds nine gates that can serve as a two-input gate (NAND2, NOR2, AOI21, OAI21, AO21, OA21, AOI22, AO22 and XOR2), two three-input gates and two inverters.
The register block's four squares hold 36 two-input, 8 three-input gates and 8 inverters within reach of ``axi_rdata``, against the 16 cells of the ID fix.
The factor stage and operand network's seven squares hold 63 two-input gates, 14 three-input gates and 14 inverters, against the 24 cells of the decode fix.
Every cluster holds a flop, so the sticky bit can sit next to any set signal.

Reach
-----

The reach is the longest Manhattan distance from a logic cell to the nearest cluster, measured to the middle of the cluster's spares and widened by the distance from there to its farthest spare, so that it holds for every kind in the cluster.
A logic cell is at most 22.1 um from the centre of its square, and a cluster spreads over a few um of rows near the centre, or lies off it where the rows there are full, so the logic clusters reach every logic cell within 26 um.
A fast set reaches every lane cell within 13 um, half of that.
The floorplan check measures both on the layout.

At SS a spare on a net costs its own delay, the load that its input and wire add to the driver, the wire on to the load and a slower edge at the register.
The kit's SS Liberty gives a NAND2x1 in SLVT 14 ps rising and 7 ps falling into 0.72 fF, and about 4 ps more for each fF, and the extraction about 0.17 fF a um of wire, which puts about 1.4 ps on the path for each um of reach.
Spare NAND2 cells of the placement trial, wired into lane register inputs and timed with wires estimated from placement, cost 38 ps at 5.5 um and 42 ps at 9.1 um from a fast set, and 43 to 55 ps at 7 to 12 um from a logic cluster.
A loop fix from a fast set therefore costs about 30 + 1.4 x r ps at a reach of r um, up to 48 ps at 13 um, and a fix that needs its own timing is timed at SS on its path before the metal is cut.
In release 1.3 every stage register of the lanes but F1 has 65 ps or more of setup slack at SS (f2 65 ps, ``res_q`` 198 ps, the operand registers 318 ps), so a loop fix from a fast set fits there, with 15 to 25 ps left at f2.
The F1 registers start at 10.7 ps, and 85 of the 525 have less than 45 ps, so a fix on a path into one of those needs a path that has the slack.
The ID and sticky-bit fixes end at registers on ``cfg_clk``, and the factor stage's code registers have 489 ps of setup slack at SS, so the logic clusters' reach serves the other three fixes.

Ties, clocks and scan
---------------------

Each cluster and each fast set has its own TIELOx1 (``spare_<cluster>_tie``), and every input pin of its spares is on that tie's net (``spare_<cluster>_low``).
Every spare output is left open.
A fix cuts the pins it uses from the tie net in metal, and the other spares stay tied.

The spare flop's CLK is held low, so it sees no edge, is no clock sink, adds no load to the tree and takes no clock power.
Timing therefore reports it as an unclocked register, whose clock pin is constant.
SE low selects D, and SI and D are held low too, so the flop keeps a constant state once it has been clocked and has no path to or from any other register.
The spare flops are on no scan chain, because adding them would rewire the chains of release 1.3, and the eight chains keep their lengths.
A spare flop that a fix puts into use stays off the chains, so its state is not covered by scan.

Sizes and margins
=================

Quad buffer and queues
----------------------

The sequencer takes at most one covered pixel per cycle, so a stream of single-pixel quads can drain one quad per cycle.
``quad_ready`` comes from a flop.
A buffer entry freed at the end of cycle n raises ``quad_ready`` in n+1, the quad accepted then is in the port register in n+2 and is readable by the sequencer in n+3.
Three entries are in transit over that loop and one is being read, so 4 entries (QUAD_DEPTH) keep the sequencer fed at any LANES.
The fill queue has 4 entries (FILL_DEPTH).
A beat holds its entry from acceptance until it issues, 7 or 8 cycles when nothing older holds it, so 4 entries sustain the peak fill rate of one beat every two cycles.
The evict engine reads only while its queue of 4 words (EVICT_DEPTH) has room for every read in flight, so the queue never overflows when ``evict_ready`` falls.

Issue queue depth
-----------------

The issue queue has ISSUE_DEPTH entries, 4 at LANES 3 and 4 and 8 at LANES 5.
With five lanes an issue cycle consumes 1.25 pixels on average, so the queue must hold two pixels at every issue cycle while three more are in the sequencer and factor stages.
That is more than 4 entries, and the queue has 8.

In-flight table depth
---------------------

An entry lives from the pixel's entry into the issue queue until its last word write.
At LANES 4 an issued pixel lives 15 cycles, from its issue cycle n to its write in n+14, and pixels issue at one every two cycles, so 8 entries are held by issued pixels.
The issue queue holds up to 4 more, and the sequencer and factor stages hold 3 more, which reserve their entries by credit.
That makes 15, and the ring has FLIGHT_ENTRIES = 2*LANES+8 = 16 entries.
At LANES 3 and 5 the ring has 14 and 18 entries.
The credit holds the sequencer back whenever the ring is full, so the ring size sets only the rate, and the workload run reaches the peak rate at all three lane counts.

Pass-1 store and result hold
----------------------------

Pass 2 of a job loads its operands at O2, 7 cycles after the pass-1 operands were loaded at O1.
The pass-1 store is therefore a delay line of 7 entries, which holds Fd, operation, clamp and format of each job.
A lane accepts a new pass 1 every other cycle, so at most ceil(7/2) = 4 of the entries are valid at a time.
The product p itself is not stored, because it leaves F5 at t1+5 and is in ``hold1_q`` exactly at O2 (t1+6).

Behind ``res_q`` each lane keeps two hold registers.
``hold1_q`` supplies the lane's own p at O2.
``hold2_q`` supplies a split word's earlier channel at the word write and the destination of a dependent pass 2 at a gap of 8 before that word has been written.
In every cycle in which the lane clock runs, ``hold1_q`` takes ``res_q`` and ``hold2_q`` takes ``hold1_q``, and the lane gate is open in the cycle in which a result is in ``res_q`` and in the next.
A pass-2 result is therefore in ``hold2_q`` two cycles after its W, which is W of a job issued one issue cycle later and O2 of a dependent job at a gap of 8.
A deeper hold is never read, since a gap of 10 or more reads the bank.

Cycle budgets
-------------

The budgets are the specification's timing targets for the pipeline stages.
They are derived for SS from the specification's setup uncertainty of 0.030 ns and the 5% late derate on cell and net delays in the block's constraints.
The flops are LVT scan flops, with a clock-to-output delay of about 0.09 ns and a setup time of about 0.02 ns at typical slew and load in the kit's SS Liberty.
The SRAM model has a typical view only, so its figures carry a 10% derate instead of 5%.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Budget
     - Logic and wires
   * - Register to register (F1 to F5, X1, X2, H, forward loop from ``res_q`` to an operand register)
     - 1.05 x (0.09 + d) + 0.02 <= 1.111 - 0.030
     - d <= 0.92 ns
   * - O2, SRAM ``rd_out`` through read crossbar and forward select to the lane operand register
     - 0.218 ns clock-to-output in the SRAM Liberty, 0.240 ns derated, then 1.05 x d + 0.02 <= 1.081 - 0.240
     - d <= 0.78 ns
   * - W, ``res_q`` or ``hold2_q`` through the write crossbar to the SRAM ``wd_in`` pins
     - SRAM setup 0.050 ns, 0.055 ns derated, 1.05 x (0.09 + d) <= 1.081 - 0.055
     - d <= 0.88 ns

The lane and factor stages aim at 0.80 ns of logic at SS LVT, leaving about 0.12 ns of each stage for wires and clock skew.
The O2 path has the smallest budget because it starts at the SRAM output, and its figure rests on the typical-only SRAM view.
The bank address register is loaded a full cycle before the SRAM samples it, so address, ``ce_in`` and ``we_in`` are not critical.

Hold margin at the SRAM inputs
------------------------------

The SRAM's only Liberty view asks 0.050 ns of hold at every input, at every slew and at every corner.
A requirement that moved with the corner as the kit's cells do (a BUFx4 LVT at the middle of its table takes 1.38 times its TT delay at SS and 0.75 times at FF) would be 0.069 ns at SS.
The flow therefore repairs hold at the SRAM inputs to 20 ps more slack than the constraints ask, at both corners.
The margin is a hold uncertainty of 28 ps on the SRAM clock pins (the constraints' 8 ps for every clock plus 20 ps) that only the flow reads.
Sign-off reads the constraints without it, so a hold slack that sign-off reports at an SRAM pin is an estimate that rests on the typical view, and the margin stands between it and a miss.

Outline
-------

The eight SRAMs take 8 x 16.72 x 42.0 = 5,618 um2 of the core.
The outline is set so that the placed standard cells of the frozen netlist fill 48% of the area that the SRAMs and their halos leave free, with an aspect ratio from 1.0 to 1.2.
The halos are 2.16 um at the pin edges and 1.08 um at the others, and the banks lie along the north and south core edges, so the SRAMs and halos block 7,251 um2 of the core.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Value
   * - Placed standard-cell area of the frozen netlist (scan flops and placement repair included, tap cells not)
     - 11,578.3 um2
   * - Free area at 48%
     - 11,578.3 / 0.48 = 24,121 um2
   * - Core area, free area plus SRAMs and halos
     - 24,121 + 7,251 = 31,372 um2
   * - Core height, 636 rows of 0.27 um (a row count of 4 modulo 8 keeps the north banks on the M4 tracks)
     - 171.72 um
   * - Core width, 3,383 sites of 0.054 um
     - 182.682 um
   * - Die, with a 1.08 um margin on every side
     - 184.842 x 173.88 um, 32,140 um2, aspect 1.063

The placed area is that of the legalized placement of release 1.0, the frozen netlist with the three timing changes to ``rop_issue`` described under RTL freeze.
At 3,383 sites the free area is 24,119 um2, which that placement fills to 48.00%.

The core keeps its height, so the north banks stay on the M4 tracks and the west and east edges keep their pin lengths.
The width comes out of the east strip alone, which falls from 30 to 24.546 um, and the banks keep their places.
At global placement of the LANES 3 netlist the east strip was the least dense region (38.2%, against 45.5% in the west strip, 41.9% and 51.1% in the north and south bank rows and 54.1% in the middle band), and its far side was the least congested part of the map.
Its width is not set by its pins, which lie along the edge at a pitch of 0.58 um (302 pins on 173.88 um), but by the fill and evict port registers and the fill queue behind them.
The west strip keeps 30 um for the 512 quad port registers at its pins, and the bank channels keep 12 um, because each faces the 2 x 139 signal pins of two banks and takes the bank address registers, the bank clock gates and the SRAM hold buffers.
The gap between the bank pairs stays at 37.256 um, because narrowing it would take cells from the middle band, the densest region.

The floorplan check passes utilization within 0.5 points of 48%.
Rounding the width to a whole site moves the figure by 0.005 points, and the placed area of one netlist has moved by up to 0.1% (0.05 points) between placements of it on outlines of different width.
The tolerance leaves the rest for repair after placement on a new outline, and the release 1.0 placement, at 46.21%, fails it.

RTL freeze
----------

The RTL was first frozen as of commit e4d6f73 at LANES 4.
Commit 768a917 set LANES to 3 by the sizing rule above.
The RTL is frozen again as of that commit.
From then on an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.
The timing changes to ``rop_issue`` above are such changes, made for the setup misses of the LANES 3 layout at global route.
The outline of 190.296 x 173.88 um, sized from the LANES 3 netlist before those changes, stayed fixed up to release 1.0, where the placed cells filled 46.2% of its free area.
Release 1.1 sized the outline again, on the same RTL, from the placed area of that netlist, and the outline above is frozen as of commit 88524fc.
At LANES 4 the outline was 192.024 x 173.88 um, from 12,168.5 um2 of placed cells.

Area by region
==============

The per-unit and per-region area table of the first synthesis, with the density of each region at global placement, is kept in the run records (``runs/``).

Verification
============

Reference model
---------------

The reference model is a SystemVerilog package written from this specification alone, sharing no code with the RTL.
It computes every channel as stated under Arithmetic and keeps a model tile, to which quads and fill beats are applied in acceptance order.

Exact arithmetic check
----------------------

A Python library of exact rational IEEE arithmetic for both formats serves as the external reference.
The model's arithmetic is checked against it on directed vectors (subnormal operands and results, ties, overflow, 0 x Inf, NaN, signed zeros, exact cancellation, clamp, min and max with zeros and with a NaN of any kind on either side or both, 1 - a and the FP32-to-FP16 rounding of sources) and on some thousands of random vectors, in both formats.
This follows the theorem-proving stage of *A Methodology for Large-Scale Hardware Verification* (section Theorem Proving), in which the reference model itself is verified against a formal statement of IEEE compliance.
The lane has its own unit testbench against the same exact reference.
Its vectors are written from the exact reference by their generator, and the test fails when the committed vectors differ from the generator's output.

Testbench
---------

The self-checking testbench is written from this specification and the interface document, not from the RTL.
It keeps the model tile in acceptance order as seen at the ports, with the slot and tile values that each quad sees by the command ordering rules, and compares every evicted word and address bit for bit.
It also checks the port protocols, and holds the quad and fill ports to the issue timing of this specification.
A quad or fill beat may wait at its port only while the schedule given under Pipeline and Hazards and ordering, run cycle by cycle on the accepted stream for either issue parity, keeps the quad buffer or the fill queue full, or while a command, a flush or a reset closes the port.
Comparing the RTL against the reference model follows the symbolic verification stage of the same methodology (section Symbolic Verification), here by simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - workload
     - Sustained FP32 traffic at peak with overlapping full quads, results checked. Prints ``FIGURE lanes`` and ``FIGURE pixels_per_kcycle``. The goal is at least 0.99 of 125 x LANES covered pixels per 1000 cycles. It also gives the activity for power.
   * - random
     - Random blends over every factor, operation and clamp setting and all four slots, into an FP32 tile and then an FP16 tile. One source channel in six and one channel of the first fill in six is a NaN (canonical, quiet with a payload or signalling, of either sign), and fill beats among the quads carry one NaN channel in three.
   * - special
     - Subnormal sources, factors, destinations and results, NaN, Inf, signed zeros and ties, both formats. Then Min and Max, each with clamp off and on in both formats, with a NaN as p, as d or as both, against signed zeros, subnormals, infinities and sources that round in FP16, which include every row of the table under Blend passes.
   * - dependent
     - Back-to-back blends of one pixel with partial masks at gaps of 1 to 10 cycles, and FP32 quads with ``quad_y[4]`` set between quads to the aliased word. Then a rotation phase in both formats, with single-pixel quads offered back to back in pairs of a producer and its dependent at one pixel. At LANES 3 the producer's channels start at lane 0, 1 and 2 in turn, every in-flight entry holds producers of all three rotations, and each dependent takes its four destination channels at a gap of 6 from the lanes that ran them. Last, targets cleared to NaNs by fill beats take draws of Max in both formats: 24 back to back at one pixel, which take their destinations forwarded at a gap of 6, then whole quads at four targets, flushed after the first numbers arrive and again after ten more draws at gaps of 0 to 8 cycles. The testbench keeps the expected maximum of every channel apart from the model and checks the model tile against it after each chain.
   * - sparse
     - Traffic with bubbles of varying length and no reset between tests
   * - backpressure
     - Random ``evict_ready``, ``axi_bready`` and ``axi_rready``, and gaps in every valid
   * - midtraffic
     - Fill beats, flushes and slot and tile writes in traffic. A fill beat and a quad to one pixel in the same and adjacent cycles in both orders, a fill beat behind quads waiting in the buffer, a tile write right after a flush with evict back-pressure, and a tile write during fill. Then a bank-pair phase: single-pixel FP32 quads at the peak rate on banks 0 and 1, with fill beats at pixel 0 of quads that the stream leaves alone and at the six idle banks, all offered back to back, with the fill queue entry of each beat on banks 0 and 1 held to at most 2k(QUAD_DEPTH + ISSUE_DEPTH) + 11 cycles and the fill port wait to 4 cycles less. These checks are 3 cycles under the bounds under Fill ordering, because the phase's beats lie on words that no pixel of the stream covers and its bursts meet the stream on one issue parity only, where the wait reaches them.
   * - core_reset
     - Core reset alone in traffic, asserted at several points within a cycle, register values checked afterwards, a quad and a fill beat in the first cycle their ready is high, and a flush and a slot write issued while the core is in reset
   * - cfg_reset
     - Configuration reset alone in traffic at several points within a cycle, register values back at reset, a pending command that never acts, and an AXI access in the first cycle after the reset. Then ``test_mode`` is set with ``scan_en`` low, each domain is reset through the bypass and its ports must open within two edges of their clock, registers are written and read back, and a blend is checked through a flush, before both resets return the slice to functional mode.
   * - commands
     - Commands after an odd and an even number of earlier commands with each domain reset in between, the register map, strobes and response codes, and a register read while a command write waits. Then a format phase: format writes in both directions, FP32 to FP16 first, and a slot write while fill beats are offered every cycle, then a slot write and a format write with quads as well, with the B response time, the port readies at the response and the format of the beats on either side of it checked against Commands.
   * - protocol
     - Counterexamples of both protocol models replayed at the ports, flushes written while quads and fill beats wait at the ports, two flushes back to back with and without a slow evict port, slot writes during traffic on both ports, and configuration resets that cut a held flush and a slot write

The random test runs with seeds 1 and 2 and every other test with seed 1, which makes twelve runs, the most that the sign-off command accepts.
Every run must pass at LANES 3, 4 and 5.

.. list-table::
   :header-rows: 1

   * - LANES
     - Workload rate (pixels per 1000 cycles)
     - Fraction of peak
   * - 3
     - 375
     - 1.00
   * - 4
     - 500
     - 1.00
   * - 5
     - 625
     - 1.00

A four-state simulation checks that no control output is unknown after reset, and a scan shift simulation passes a pattern through every chain.
The sign-off command runs the testbench on the RTL and on the netlists, mutants from the first landing whose testbench passes, and coverage from RTL freeze.
A surviving mutant is answered with a better test.

Protocol models
---------------

Three Murphi models check the protocols at the smallest size at which requests collide, and ``make model`` runs all three.
The message model (``rop_messages``) covers quads, fill beats, flush, eviction, slot and tile writes and the command handshake with each domain's reset, and treats any message that a state does not expect as an error.
The issue-pipeline model (``rop_pipeline``) follows the ordered stream of quads and fill beats from the sequencer through the issue queue to the bank writes, cycle by cycle with LANES 4, with only the stalls and bypasses stated here.
A pixel issues whole at LANES 4, so that model has no split words and leaves out ``hold2_q``.
The model ``rop_pipeline_lanes3`` follows the same stream at LANES 3, the lane count that is built.
There a pixel's channels rotate over the lanes and span two issue cycles, its split word waits in ``hold2_q`` and is written whole, and a dependent pass 2 at a gap of 6 or 8 takes its destination from ``res_q`` or ``hold2_q`` of the lane that ran the producer's channel.
It keeps each lane's ``res_q``, ``hold1_q`` and ``hold2_q`` and one data bit per channel.

Both pipeline models cut an FP32 tile down to two pixel positions on one bank pair.
Two pixels therefore never share an issue cycle, and a pixel's first job always takes lane 0.
FP16 tiles, two pixels in one issue cycle and LANES 5 are not modelled.
The LANES 3 model also cuts the in-flight ring to four entries, which lets an entry be reassigned while a waiting pixel still holds it as its hit.
The header of each model lists what else it leaves out.
All three check data, order and freedom from deadlock, and the pipeline models also check the owner of every forwarded or held result, the bank ports and the dependent-blend bound.
The LANES 3 model also fails when one of its listed cases, such as a destination from ``hold2_q``, is never reached.
Each counterexample becomes a testbench case.

Two scratch copies of the LANES 3 model, which are not kept, show that it catches faults of split words.
In the first, a split word is written at W of its first job.
It fails after 17 cycles, when a pixel that issued R, G and B in lanes 0 to 2 and A in lane 0 one issue cycle later reaches W of its B job.
The copy writes the B and A word then, while A is two cycles short of W, so ``hold2_q`` of lane 0 holds no result of that pixel and the ownership check fails.
In the second, a pass 2 at a gap of 8 reads the bank instead of ``hold2_q``.
It fails after 19 cycles on the data check, because the dependent B job reads the bank one cycle before its producer's split word is written.

Cases from the reference documents
----------------------------------

*Symbolic Trajectory Evaluation: The Primary Validation Vehicle for Next Generation Intel Processor Graphics FPU* describes how a graphics FMA was checked against a reference model, and three of its cases are covered here.

* Denormal operands. Its section I.A notes that the FMA there fully supports denormals in hardware, which enlarged the data space to verify. The special run and the exact arithmetic check cover subnormal operands and results in both formats.
* Back-to-back dependent operations. Its section IV.B, item 3 (complex interaction bugs), describes faults that appear only when two operations follow closely. The dependent run covers every gap from 1 to 10 cycles, and the RTL assertion checks the bound.
* Clock-gate enables taken from the wrong stage. Its section IV.B, item 1 (clock-gating bugs), describes a flop whose enable came from an earlier stage than its data, which simulation missed because every flop had been reset to zero. Here the datapath has no reset and the sparse run never resets it, so such a fault gives a wrong result.

Its item 4 (initialization bugs) and the wiggling stage of *A Methodology for Large-Scale Hardware Verification*, in which an unknown value on an output shows missing information, are the basis of the four-state simulation.
