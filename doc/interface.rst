===================
rop_slice interface
===================

Ports
=====

Every input is sampled on the rising edge of its clock and every output leaves a flop.
Tile formats, bank mapping and arithmetic are defined in the specification of this block.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 2.222 ns, rising edges on every other rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, unused until scan insertion
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 until scan insertion
   * - ``quad_valid``
     - in
     - 1
     - core
     - A quad is offered
   * - ``quad_ready``
     - out
     - 1
     - core
     - The slice takes the offered quad at this edge
   * - ``quad_color``
     - in
     - 512
     - core
     - FP32 RGBA of pixel p at bits [128p+127:128p], R in the low 32 bits
   * - ``quad_mask``
     - in
     - 4
     - core
     - Coverage, bit p for pixel p
   * - ``quad_x``
     - in
     - 4
     - core
     - Quad column qx, 0 to 15
   * - ``quad_y``
     - in
     - 5
     - core
     - Quad row qy, 0 to 15 for FP32, 0 to 31 for FP16
   * - ``quad_slot``
     - in
     - 2
     - core
     - Blend-state slot
   * - ``fill_valid``
     - in
     - 1
     - core
     - A fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - core
     - The slice takes the offered fill beat at this edge
   * - ``fill_data``
     - in
     - 128
     - core
     - One tile word
   * - ``fill_addr``
     - in
     - 10
     - core
     - Tile word index w
   * - ``evict_valid``
     - out
     - 1
     - core
     - An evicted tile word is offered
   * - ``evict_ready``
     - in
     - 1
     - core
     - The L2 partition takes the word at this edge
   * - ``evict_data``
     - out
     - 128
     - core
     - One tile word
   * - ``evict_addr``
     - out
     - 32
     - core
     - Byte address, tile base + 16*w
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - cfg
     - Write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - cfg
     - Write byte address, bits [1:0] ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - cfg
     - Write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - cfg
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - cfg
     - Byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - cfg
     - Write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - cfg
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - cfg
     - Read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - cfg
     - Read byte address, bits [1:0] ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - cfg
     - Read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - cfg
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - cfg
     - OKAY (0) or SLVERR (2)

Port timing
-----------

Budgets count from the mean clock arrival at the registers.
Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``quad_*``
     - ``core_clk``
     - 0.610 ns
     - 0.555 ns
     - West
   * - ``fill_*``, ``evict_*``
     - ``core_clk``
     - 0.445 ns
     - 0.445 ns
     - East
   * - ``axi_*``
     - ``cfg_clk``
     - 1.000 ns
     - 1.000 ns
     - South

Clocks, resets, ``scan_en``, ``test_mode`` and the scan ports are on the south edge.

Handshakes
==========

A transfer takes place at a rising edge at which valid and ready are both high.
A sender that raises valid keeps valid high and its data unchanged until the transfer.
No ready output of the slice depends on a valid input in the same cycle, and ``evict_valid`` does not depend on ``evict_ready``.
The only exception to the first rule is a reset, at which ``evict_valid`` and the AXI valid outputs fall without a transfer.

Quad port
---------

One quad is taken per transfer, at most one per cycle.
Quads are applied to the tile in acceptance order.
A quad with mask 0 is taken and does nothing.
Into an FP32 tile, a quad with ``quad_y[4]`` set is taken and dropped, and it sets QUAD_DROPPED whatever its mask.

Fill port
---------

One 128-bit tile word is taken per transfer and written in the tile format in force when it is taken.
The word is stored bit for bit, NaN payloads and signalling NaNs included.
Fill beats and quads are applied to each pixel in acceptance order, and a fill beat taken in the same cycle as a quad comes first.

Evict port
----------

A flush offers the words 0 to 1023 in order, each with ``evict_addr`` = tile base + 16*w for the base in force when the flush was taken.
``evict_data`` holds the word as laid out in the specification.

AXI4-Lite port
--------------

One write and one read can be outstanding.
``axi_awready`` and ``axi_wready`` are high while no write is in progress.
AW and W can arrive in either order or together, and each ready falls once its channel has been taken and rises again at the edge that completes the B handshake.
``axi_bvalid`` is held until ``axi_bready``.
A read is answered in the cycle after its AR transfer, with ``axi_rvalid`` held until ``axi_rready``, and ``axi_arready`` is high while no read is in progress, falls once AR has been taken and rises again at the edge that completes the R handshake.
Reads are served while a command write waits for the core.
Read data is sampled at the AR transfer, so a STATUS read shows the core state of that cycle.
A read whose AR is taken at the edge that takes the later of a command write's AW and W does not yet see that write in CMD_BUSY or FLUSH_BUSY, and a read at any later edge does.

Registers
=========

The register block is on ``cfg_clk``, with a 12-bit byte address and 32-bit data.
Address bits [1:0] are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 24 10 16 32

   * - Offset
     - Name
     - Access
     - Reset
     - Write effect
   * - 0x000
     - ID
     - RO
     - 0x524F5001
     - Ignored, OKAY
   * - 0x004
     - STATUS
     - RO, bit 1 W1C
     - 0x00000000
     - Bit 1 set with byte 0 strobed is a CLEAR command
   * - 0x008
     - FLUSH
     - WO, reads 0
     - 
     - Bit 0 set with byte 0 strobed is a FLUSH command
   * - 0x010
     - TILE_BASE
     - RW
     - 0x00000000
     - TILE command
   * - 0x014
     - TILE_FORMAT
     - RW
     - 0x00000000
     - TILE command
   * - 0x100 + 0x20*s
     - SLOT_CTRL[s], s = 0 to 3
     - RW
     - 0x00000101
     - SLOT command
   * - 0x110 + 0x20*s
     - SLOT_CONST_R[s]
     - RW
     - 0x00000000
     - SLOT command
   * - 0x114 + 0x20*s
     - SLOT_CONST_G[s]
     - RW
     - 0x00000000
     - SLOT command
   * - 0x118 + 0x20*s
     - SLOT_CONST_B[s]
     - RW
     - 0x00000000
     - SLOT command
   * - 0x11C + 0x20*s
     - SLOT_CONST_A[s]
     - RW
     - 0x00000000
     - SLOT command

Every other address, including 0x104 to 0x10C within each slot, reads 0 with SLVERR and ignores writes with SLVERR.
Byte strobes apply to the RW registers.
A write to TILE_*, SLOT_* or a command bit does not change anything until the core has acknowledged the command, and its B response is sent at that moment.
A write to ID, and a STATUS or FLUSH write that is no command, do nothing and answer OKAY, and a write to an address outside the register map answers SLVERR, at the ``cfg_clk`` edge after the one that takes the later of AW and W.
A SLOT or TILE write whose strobes leave every field unchanged is still a command and waits for the core.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - FLUSH_BUSY
     - A FLUSH command is pending or the eviction reads of a flush are not finished. Evicted words can still be waiting for ``evict_ready`` after it falls.
   * - 1
     - QUAD_DROPPED
     - Sticky. Set when an FP32 quad with ``quad_y[4]`` set is dropped. Kept in the core domain.
   * - 2
     - CMD_BUSY
     - A command write has been received and its B response has not yet been raised.
   * - 31:3
     -
     - Read 0

.. list-table:: FLUSH, TILE_BASE and TILE_FORMAT
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Bits
     - Meaning
   * - FLUSH
     - 0
     - Writing 1 starts a flush
   * - TILE_BASE
     - 31:14
     - Byte address of the tile in memory, 16 KiB aligned
   * - TILE_BASE
     - 13:0
     - Read 0, writes ignored
   * - TILE_FORMAT
     - 0
     - 0 selects FP32 (32x32), 1 selects FP16 (32x64)
   * - TILE_FORMAT
     - 31:1
     - Read 0, writes ignored

.. list-table:: SLOT_CTRL[s]
   :header-rows: 1
   :widths: 12 26 16 46

   * - Bits
     - Field
     - Reset
     - Codes
   * - 2:0
     - Color source factor
     - 1 (One)
     - 0 Zero, 1 One, 2 SrcAlpha, 3 OneMinusSrcAlpha, 4 ConstColor, 5 ConstAlpha, 6 and 7 Zero
   * - 6:4
     - Color destination factor
     - 0 (Zero)
     - As above
   * - 10:8
     - Alpha source factor
     - 1 (One)
     - As above
   * - 14:12
     - Alpha destination factor
     - 0 (Zero)
     - As above
   * - 18:16
     - Color operation
     - 0 (Add)
     - 0 Add, 1 Subtract, 2 ReverseSubtract, 3 Min, 4 Max, 5 to 7 Add
   * - 22:20
     - Alpha operation
     - 0 (Add)
     - As above
   * - 24
     - Clamp
     - 0
     - 1 clamps every result of the slot to [0, 1]
   * - other
     -
     -
     - Read 0, writes ignored

With its reset value (factors One and Zero, operation Add) a slot stores RN_t(0*d + s_t), which is the rounded source s_t wherever d is finite and s_t is not -0.
From release 1.2, Min and Max return the other operand when exactly one of the source and the destination is a NaN of any kind, and the canonical NaN only when both are, as the rop_slice specification gives under Blend passes.
Release 1.1 returned the canonical NaN when either was a NaN.
A tile word that a fill beat has cleared to NaNs therefore takes the first number that a Min or Max blend brings, and then keeps the smaller or larger value over later blends.
SLOT_CONST_R, G, B and A hold the FP32 constants K_R, K_G, K_B and K_A of the slot.

Commands
========

FLUSH, CLEAR, SLOT and TILE writes are commands to the core domain.
One command is in progress at a time, and the core actions are given in the specification.
The ordering seen at the ports is as follows.

* Every quad taken before the B response of a SLOT or TILE write uses the old value, and every quad taken after it uses the new one. Fill beats and TILE writes follow the same rule.
* Every quad and fill beat taken before the B response of a FLUSH write is in that flush's eviction, and none taken after it is.
* ``quad_ready`` and ``fill_ready`` are low from the cycle after the core takes a flush until its last eviction read has been issued. A second FLUSH write, or a TILE write, waits until the last evicted word has been taken at the evict port.
* During a SLOT or TILE write ``quad_ready`` and ``fill_ready`` are low from the cycle after the core sees the command until after the B response has been raised.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two quads to one pixel, back to back or with any gap
     - Applied in acceptance order. The second uses the result of the first as its destination, and waits only as long as the dependent-blend bound allows.
   * - Quad and fill beat to one pixel in the same cycle
     - Fill first. The blend uses the fill data as its destination.
   * - Fill beat one cycle before a quad to the same pixel
     - Fill first, as above
   * - Quad one cycle before a fill beat to the same pixel
     - Quad first. The fill beat is written after the blend and the word holds the fill data.
   * - Fill beat taken while older quads to its word still wait in the buffer
     - The fill beat is written after all of them, and the word holds the fill data.
   * - Two fill beats to one word
     - Applied in acceptance order
   * - FLUSH write during quad and fill traffic
     - As under Commands. The evicted tile includes exactly the quads and fill beats taken before the B response.
   * - SLOT or TILE write during traffic
     - As under Commands. No quad sees a mixture of old and new state.
   * - TILE write directly after a FLUSH write
     - The TILE write waits until the last evicted word has been taken. All 1024 evicted words carry the old base.
   * - CLEAR write and an FP32 quad with ``quad_y[4]`` set
     - A quad taken after the B response of the CLEAR always sets QUAD_DROPPED. For a quad taken before it the order is free and the bit may be set or clear afterwards.
   * - STATUS read during a flush
     - FLUSH_BUSY is 1 from the B response of the FLUSH write until the last eviction read is done
   * - Register read while a command write waits
     - Served normally. A read of the register being written returns the old value until the B response.
   * - AXI write and read to one register in the same cycle
     - The read returns the old value, since a write changes nothing before its B response and a non-command write changes nothing at all
   * - AW and W in different cycles
     - The write proceeds when both have been taken

Back-pressure
=============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - When ready or valid is held low
   * - Quad
     - ``quad_ready`` falls when the quad buffer is full, during a flush, during a SLOT or TILE pause and while the core logic is in reset. No quad is lost and the sender holds its offer.
   * - Fill
     - ``fill_ready`` falls when the fill queue is full, during a flush, during a SLOT or TILE pause and while the core logic is in reset. The fill queue holds each beat until it issues, and at most one beat issues every two cycles.
   * - Evict
     - While ``evict_ready`` is low the word and address on the port are held. The evict queue fills, eviction reads stop and the flush takes longer. Quad and fill intake stay stopped until the last read has been issued, and a further FLUSH or TILE write waits until the last word has been taken.
   * - AXI B and R
     - ``axi_bvalid`` or ``axi_rvalid`` is held with its response. No new write, or no new read, is taken until the handshake completes. A command is still acknowledged by the core and its value lands before the B handshake.

Resets
======

A reset of one domain alone affects that domain only.
The two reset inputs can be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Tile contents
     - Kept, except that words which a pixel or a fill beat in flight could touch are undefined
     - Kept
   * - Quads and fill beats in flight
     - Discarded
     - Completed. Pixels past the factor stage use the old slot state and quads not yet at it use the reset values, so the words that quads and fill beats in flight touch are undefined.
   * - Flush and eviction
     - Stopped and cleared. Words in the evict queue are lost.
     - A flush already taken by the core runs to its end.
   * - New quads and fill beats
     - Not accepted until the core logic has left reset
     - Accepted throughout. They use the reset values of the slots and the tile register.
   * - QUAD_DROPPED
     - Cleared
     - Kept
   * - Register values
     - Kept
     - Back to their reset values
   * - AXI transactions
     - Continue. Reads are served, and STATUS shows FLUSH_BUSY and CMD_BUSY only for a pending command.
     - A write or read in progress gets no response.
   * - Pending command
     - Taken again after the reset ends. A flush already taken but not yet seen as acknowledged may run twice.
     - Dropped and never acted on, unless the core has already taken it. A FLUSH that the core has taken runs to its end and a CLEAR has already acted, whether or not the write gets its response. The core ends any pause it had started for it.
   * - Commands written during the reset
     - Wait and complete after the core reset ends
     - Not accepted (AXI ready outputs low)

No port accepts a transfer while the logic behind it is in reset.
The reset reaches the handshake flops one edge ahead of the logic.
A transfer accepted at that edge counts as in flight at the reset.
From the next edge until the logic has left reset, ``quad_ready``, ``fill_ready``, ``evict_valid`` and the AXI ready and valid outputs are low.

After a core reset, ``quad_ready`` and ``fill_ready`` rise one cycle after the core logic has left reset, unless a command holds them low as the specification gives under Commands, and the first cycle in which each is high takes a transfer normally.
After a configuration reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise once the register logic has left reset, and an access in their first high cycle is served normally, against the reset values of the registers.
