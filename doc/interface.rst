.. ---------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules of ijssel-hlr
.. ---------------------------------------------------------------

======================
ijssel-hlr Interface
======================

1. Design
=========

ijssel-hlr takes pixels of three 16-bit linear RGB components on a
valid/ready stream and returns them as three 12-bit encoded components, in
order and with a fixed latency. Settings and curves are loaded over an
AXI4-Lite slave on ``axi_clk``, which is ``clk`` divided by two outside the
block. The chip's 130-bit frame-store write bus crosses the block through two
register stages on ``clk``.

This document states what is seen at the ports and in the registers. The
pixel function, the number formats and the pipeline are defined in the
ijssel-hlr Specification, sections 4 and 5, and are cited here rather than
repeated. Section numbers without a document name refer to this document.
Edge counts are rising edges of the named clock, and edge n after a change
of an asynchronous input is the n-th rising edge after the change.

2. Ports
========

Every input is sampled and every output is launched at the rising edge of
the clock named in its table. The reset column gives the value or the
behaviour of the port while its domain is in reset and just after release.
Section 7 gives the reset sequence in full.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

.. list-table:: Clock and reset ports
   :header-rows: 1
   :widths: 14 5 5 9 33 34

   * - Port
     - Dir
     - Bits
     - Clock
     - Reset behaviour
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Must run while ``rst_n`` is low, because assertion is synchronized
     - Core clock, 120 MHz (8.333 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Takes effect after synchronization on ``clk`` (section 7.1)
     - Core reset, low active
   * - ``axi_clk``
     - in
     - 1
     -
     - Must run while ``axi_rst_n`` is low
     - AXI clock, 60 MHz (16.667 ns). Its rising edges coincide with every
       other rising edge of ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Takes effect after synchronization on ``axi_clk`` (section 7.1)
     - AXI reset, low active

2.2 Pixel input
---------------

The pixel input ports are listed below. They are on ``clk`` and belong to the
core domain.

.. list-table:: Pixel input ports
   :header-rows: 1
   :widths: 16 5 5 6 34 34

   * - Port
     - Dir
     - Bits
     - Clock
     - Reset behaviour
     - Function
   * - ``pix_in_valid``
     - in
     - 1
     - clk
     - No transfer while ``pix_in_ready`` is low
     - Input pixel valid
   * - ``pix_in_ready``
     - out
     - 1
     - clk
     - Low from the edge at which the core enters reset. Rises no earlier
       than edge 4 after ``rst_n`` rises.
     - Input ready, a register output
   * - ``pix_in_data``
     - in
     - 48
     - clk
     - Sampled only at a transfer
     - R in [47:32], G in [31:16], B in [15:0], each u16 linear
   * - ``pix_in_eol``
     - in
     - 1
     - clk
     - Sampled only at a transfer
     - Last pixel of a line
   * - ``pix_in_eof``
     - in
     - 1
     - clk
     - Sampled only at a transfer
     - Last pixel of a frame, valid only together with ``pix_in_eol``

2.3 Pixel output
----------------

The pixel output ports are listed below. They are on ``clk`` and belong to
the core domain.

.. list-table:: Pixel output ports
   :header-rows: 1
   :widths: 16 5 5 6 34 34

   * - Port
     - Dir
     - Bits
     - Clock
     - Reset behaviour
     - Function
   * - ``pix_out_valid``
     - out
     - 1
     - clk
     - Low from the edge at which the core enters reset until the first
       pixel accepted after release reaches the output
     - Output pixel valid
   * - ``pix_out_ready``
     - in
     - 1
     - clk
     - Registered at the port. Has no effect in reset.
     - Output pixel ready
   * - ``pix_out_data``
     - out
     - 36
     - clk
     - Not defined while ``pix_out_valid`` is low
     - R in [35:24], G in [23:12], B in [11:0], each a u12 code
   * - ``pix_out_eol``
     - out
     - 1
     - clk
     - Not defined while ``pix_out_valid`` is low
     - ``pix_in_eol`` of the same pixel
   * - ``pix_out_eof``
     - out
     - 1
     - clk
     - Not defined while ``pix_out_valid`` is low
     - ``pix_in_eof`` of the same pixel

2.4 AXI4-Lite slave
-------------------

The AXI4-Lite ports are listed below. They are on ``axi_clk`` and belong to
the AXI domain, so only ``axi_rst_n`` acts on them. The slave has no
protection signals, so the master's ``AWPROT`` and ``ARPROT`` are left
unconnected.

.. list-table:: AXI4-Lite ports
   :header-rows: 1
   :widths: 16 5 5 8 34 32

   * - Port
     - Dir
     - Bits
     - Clock
     - Reset behaviour
     - Function
   * - ``s_axi_awaddr``
     - in
     - 15
     - axi_clk
     - Sampled only at a transfer
     - Write byte address
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi_clk
     - No transfer while ``s_axi_awready`` is low
     - Write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - Low from the edge at which the AXI domain enters reset. Rises no
       earlier than edge 4 after ``axi_rst_n`` rises.
     - Write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - Sampled only at a transfer
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - Sampled only at a transfer
     - Byte strobes, bit n for ``wdata[8n+7:8n]``
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi_clk
     - No transfer while ``s_axi_wready`` is low
     - Write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - Low from the edge at which the AXI domain enters reset
     - Write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - Not defined while ``s_axi_bvalid`` is low
     - OKAY (0b00) or SLVERR (0b10)
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi_clk
     - Low from the edge at which the AXI domain enters reset
     - Write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     - No effect in reset
     - Write response ready
   * - ``s_axi_araddr``
     - in
     - 15
     - axi_clk
     - Sampled only at a transfer
     - Read byte address
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     - No transfer while ``s_axi_arready`` is low
     - Read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - Low from the edge at which the AXI domain enters reset. Rises no
       earlier than edge 4 after ``axi_rst_n`` rises.
     - Read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - Not defined while ``s_axi_rvalid`` is low
     - Read data, zero with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - Not defined while ``s_axi_rvalid`` is low
     - OKAY (0b00) or SLVERR (0b10)
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - Low from the edge at which the AXI domain enters reset
     - Read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - No effect in reset
     - Read data ready

2.5 Frame-store pass-through
----------------------------

The pass-through ports are listed below. They are on ``clk``. The
pass-through has no handshake and shares nothing with the pixel path or the
AXI slave.

.. list-table:: Pass-through ports
   :header-rows: 1
   :widths: 16 5 5 6 34 34

   * - Port
     - Dir
     - Bits
     - Clock
     - Reset behaviour
     - Function
   * - ``fs_in_data``
     - in
     - 128
     - clk
     - Not affected by either reset
     - Frame-store write data
   * - ``fs_in_valid``
     - in
     - 1
     - clk
     - Not affected by either reset
     - Frame-store write valid
   * - ``fs_in_last``
     - in
     - 1
     - clk
     - Not affected by either reset
     - Frame-store write last
   * - ``fs_out_data``
     - out
     - 128
     - clk
     - Not affected by either reset
     - ``fs_in_data`` of edge n, launched at edge n + 1
   * - ``fs_out_valid``
     - out
     - 1
     - clk
     - Not affected by either reset
     - ``fs_in_valid`` of edge n, launched at edge n + 1
   * - ``fs_out_last``
     - out
     - 1
     - clk
     - Not affected by either reset
     - ``fs_in_last`` of edge n, launched at edge n + 1

2.6 Scan
--------

The scan ports are listed below. In functional operation ``scan_en`` and
``scan_mode`` are held at 0. The chains are stitched after placement, so
their order and length come from the flow. The timing modes are given in the
specification, section 3.3.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 16 5 5 14 28 32

   * - Port
     - Dir
     - Bits
     - Clock
     - Functional mode
     - Function
   * - ``scan_en``
     - in
     - 1
     -
     - Held at 0
     - Scan shift enable and test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - Held at 0
     - Bypasses both reset synchronizers, so each reset port acts directly
   * - ``scan_in``
     - in
     - 8
     - [6:0] clk, [7] axi_clk
     - Ignored
     - Chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``
   * - ``scan_out``
     - out
     - 8
     - [6:0] clk, [7] axi_clk
     - Not used
     - Chain outputs, bit n ends chain n

3. Port timing
==============

The external delays below are those of the block's timing constraints in
functional mode. An input delay is the time after the launching edge at which
the input arrives at the port. An output delay is the time that the receiver
outside needs before the capturing edge. The constraints take every input
as driven by sg13g2_buf_2 and every output as loaded with 20 fF.

.. list-table:: External delays in functional mode
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - Pixel input and ``pix_in_ready``
     - clk
     - 3.3
     - 3.3
   * - Pixel output and ``pix_out_ready``
     - clk
     - 4.2
     - 3.8
   * - Frame-store pass-through
     - clk
     - 4.6
     - 4.6
   * - AXI4-Lite
     - axi_clk
     - 7.5
     - 7.5
   * - Other ports, and every port in scan shift
     - clk or axi_clk
     - 20% of the period
     - 20% of the period

4. Pixel stream
===============

4.1 Transfers
-------------

A pixel transfers at a rising edge of ``clk`` at which valid and ready are
both high. The block samples ``pix_in_data`` and the flags only at a
transfer, so the source may change them, or drop ``pix_in_valid``, in any
cycle without a transfer. The source may leave gaps anywhere.

Once ``pix_out_valid`` is high, it stays high and ``pix_out_data``,
``pix_out_eol`` and ``pix_out_eof`` hold their values until the pixel
transfers. ``pix_out_ready`` may change in any cycle. It is registered at the
port and the output buffer holds up to three pixels, so a low ready stops the
output without losing a pixel. The input stops accepting pixels once the
pipeline and its buffers are full.

Every accepted pixel leaves the output exactly once, in the order of
acceptance, unless a core reset drops it. Its output flags are its input
flags. The output codes depend only on the input pixels, the registers and
the curves, and not on gaps, backpressure or AXI traffic, as long as
settings and curves are not written during the frames (section 6).

4.2 Throughput and latency
--------------------------

With ``pix_out_ready`` held high, a pixel accepted at edge e is transferred
at edge e + 22, which is 16 + ``BISECT_STEPS`` (specification, section 5).
This latency holds for every pixel, with or without gaps at the input.
Within a frame the input accepts one pixel per cycle while the output is not
stalled. When ``pix_out_ready`` is sampled high at edge e after a stall and
stays high, ``pix_in_ready`` is high from edge e + 2 at the latest within a
frame. Under backpressure the latency grows, and order and values are kept.

4.3 End of frame and knee pass
------------------------------

After the pixel with ``pix_in_eof`` transfers, ``pix_in_ready`` is low from
the next cycle on. It stays low until the knee pass of that frame, when one
runs, and the fetch of the next frame's first knee table words have ended.
When no pass runs, the hold lasts only for the fetch. The source may present
the next frame at any time, with or without vertical blanking, and it is
held at the port until then.

A knee pass runs at the end of a frame under the conditions of the
specification, section 4.4. These are ``CTRL.PASS_EN`` set, no geometry
error in the frame, and at least one end of frame accepted between the last
core reset and the first pixel of the frame. ``STATUS.PASS_BUSY`` is high
from the end of a frame whose pass will run until the pass ends.
``STATUS.PASS_DONE`` is set when a pass completes (section 5.2).

The completion is seen at the input. When a pass runs, ``PASS_DONE`` is set
at the first ``clk`` edge after the ``pix_in_eof`` transfer at which
``pix_in_ready`` is high, which is the first edge at which the next frame's
first pixel can transfer. This holds when the skid buffer has room at the end
of the hold, which is always the case with ``pix_out_ready`` high. A longer
output stall can keep ``pix_in_ready`` low after the bit is set.

``PASS_BUSY`` rises after the frame's last statistics are written, 3 to 7
``clk`` edges after ``FRAME_COUNT`` changes, so a read in between can return
both bits low. It falls one ``clk`` edge before ``PASS_DONE`` is set, so one
read of ``STATUS`` can also return both bits low after a pass that ran.
Software must therefore poll ``PASS_DONE`` to see the end of a pass.

The knee and gain of a pass are used from the first pixel of the next frame.
Before the first pass after a core reset the upsampler delivers K = 65535
and G = 4096, so no pixel is rolled off. Counted from 0 after a core reset,
frame 0 never gets a pass. With ``PASS_EN`` set and legal frames, frames 0
and 1 are not rolled off, and frame 2 is the first frame to use a pass, the
one made from frame 1.

4.4 Frame geometry
------------------

Width and height are learnt from the flags alone (specification, section 8).
A legal frame has 64 <= W <= 1920 and 64 <= H <= 1088, with every line W
pixels long. The outcome of each irregular input is listed below.

.. list-table:: Frame geometry cases
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Outcome
   * - W or H outside the legal range, or a line of another length than the
       first
     - Geometry error. The pixels pass the pipeline as usual and
       ``STATUS.GEOM_ERR`` is set. Statistics are not written after the
       error is seen, no knee pass runs at the frame's end, and the knee
       table and grid stay as they were.
   * - ``pix_in_eof`` without ``pix_in_eol``
     - Geometry error. The frame ends at that pixel, and the input is held
       after it as after any end of frame.
   * - ``pix_in_eol`` missing on a line
     - The line is counted together with the next one. The frame has a
       geometry error when the result breaks a rule above, and is processed
       as a frame of the learnt size otherwise.
   * - ``pix_in_eof`` missing
     - The next frame's lines are counted as further lines of the same
       frame, and the input is not held. The joined frame has a geometry
       error when it breaks a rule above, for example when H exceeds 1088,
       and is processed as one taller frame otherwise.
   * - Position beyond x = 1919 or y = 1087
     - Taken as 1919 or 1087.
   * - Frame size differs from the last completed pass
     - The upsampler keeps the grid of the last completed pass and clamps
       its addressing to it (specification, section 4.5). A pass on the new
       grid loads the smoothing state with its targets.
   * - Core reset in mid-frame
     - The pixels after release form frame 0, which may have a geometry
       error. No pass runs at its end in any case.

``FRAME_SIZE`` and ``FRAME_COUNT`` change when a pixel with ``pix_in_eof``
leaves the statistics unit, and every frame ended by ``pix_in_eof`` is
counted, with or without a geometry error. ``STATUS.GEOM_ERR`` is set before
the first pixel of the next frame is accepted. After a frame with a geometry
error too, ``FRAME_SIZE`` holds W and H as learnt from the flags
(specification, section 8), each saturated at 2047. No input, however
malformed, stops the block, because the input is held only after an accepted
``pix_in_eof``.

5. AXI4-Lite slave
==================

5.1 Transactions
----------------

The slave decodes a 15-bit byte address. Accesses are 32 bits wide and word
aligned. ``WSTRB`` selects the bytes written, in registers and in curves
alike, and a write with ``WSTRB`` = 0 changes nothing. The slave handles one
transaction at a time. Once it has taken an address, it takes no other
address until that transaction's response has transferred.

The write address and the write data may arrive in either order or
together, and the slave may raise ``s_axi_awready`` and ``s_axi_wready`` in
either order. Once idle, the slave takes the next transaction at the first
edge at which a read address is valid or the write address and the write
data are both valid. It takes the write when both are valid at that edge,
and otherwise the read. A write address or data that becomes valid later
waits until the read's response has transferred.

The responses are listed below.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 15 35

   * - Access
     - Response
     - Effect
   * - Mapped address, word aligned, core out of reset
     - OKAY
     - Performed
   * - Write to a read-only register or to unused bits
     - OKAY
     - Nothing is written
   * - Unmapped address
     - SLVERR
     - Nothing is written, reads zero
   * - Address not word aligned (``addr[1:0]`` not 0)
     - SLVERR
     - Nothing is written, reads zero
   * - Any access while the core is in reset (section 7.2)
     - SLVERR
     - Nothing is written, reads zero

Response latency is not fixed. A curve access waits for a free cycle of its
SRAM (section 6), and the master must not time out on it. Without that wait,
``s_axi_rvalid`` or ``s_axi_bvalid`` rises at the edge listed below, where h
is the edge at which the address transfers, or for a write the later of the
address and the data.

.. list-table:: Response edges without a wait
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Response valid from edge
   * - Register read or write, and SLVERR for an unmapped or unaligned
       address
     - h + 2
   * - Curve read or write
     - h + 3
   * - Any access while the core is in reset
     - h

Registers change at ``clk`` edges. Edge h is also a ``clk`` edge, and a
register write takes effect at the second ``clk`` edge after it, which is
``axi_clk`` edge h + 1, one ``axi_clk`` edge before ``s_axi_bvalid`` rises.
A register write therefore acts only at a ``clk`` edge that is also an
``axi_clk`` edge. A register read returns the value held after the first
``clk`` edge after h, so a bit that is set at ``axi_clk`` edge h + 1 is seen
only by the next read.

5.2 Register map
----------------

The registers are listed below by field. Registers are in the core domain.
They take their reset values on a core reset and are not affected by an AXI
reset. Unused bits read zero and ignore writes. A W1C field reads as usual
and is cleared by writing 1 to it.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 14 9 14 9 12 33

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - [31:8]
     - ID
     - RO
     - 0x484C52
     - Block identifier
   * -
     -
     - [7:0]
     - BISECT_STEPS
     - RO
     - 0x06
     - Number of bisection steps
   * - 0x0004
     - CTRL
     - [0]
     - PASS_EN
     - RW
     - 1
     - Run a knee pass at the end of each frame that qualifies
   * - 0x0008
     - STATUS
     - [0]
     - GEOM_ERR
     - W1C
     - 0
     - Set by a frame with a geometry error, cleared by writing 1
   * -
     -
     - [1]
     - PASS_BUSY
     - RO
     - 0
     - High from the end of a frame whose pass will run until the pass
       ends. Rises 3 to 7 ``clk`` edges after ``FRAME_COUNT`` changes
       (section 4.3).
   * -
     -
     - [2]
     - PASS_DONE
     - W1C
     - 0
     - Set when a pass completes, cleared by writing 1 (release 1.1)
   * - 0x000C
     - FRAME_SIZE
     - [10:0]
     - WIDTH
     - RO
     - 0
     - W of the last frame
   * -
     -
     - [26:16]
     - HEIGHT
     - RO
     - 0
     - H of the last frame
   * - 0x0010
     - KNEE_RATIO
     - [15:0]
     - KNEE_RATIO
     - RW
     - 0xC000
     - u16, 16 fraction bits
   * - 0x0014
     - KNEE_MIN
     - [15:0]
     - KNEE_MIN
     - RW
     - 0x4000
     - u16
   * - 0x0018
     - BLEND
     - [15:0]
     - BLEND
     - RW
     - 0x4000
     - u16, 16 fraction bits
   * - 0x001C
     - SMOOTH
     - [15:0]
     - SMOOTH
     - RW
     - 0x4000
     - u16, 16 fraction bits
   * - 0x0020
     - LIMIT_R
     - [15:0]
     - LO_R
     - RW
     - 0x0000
     - Lower linear limit of R
   * -
     -
     - [31:16]
     - HI_R
     - RW
     - 0xFFFF
     - Upper linear limit of R
   * - 0x0024
     - LIMIT_G
     - [15:0]
     - LO_G
     - RW
     - 0x0000
     - Lower linear limit of G
   * -
     -
     - [31:16]
     - HI_G
     - RW
     - 0xFFFF
     - Upper linear limit of G
   * - 0x0028
     - LIMIT_B
     - [15:0]
     - LO_B
     - RW
     - 0x0000
     - Lower linear limit of B
   * -
     -
     - [31:16]
     - HI_B
     - RW
     - 0xFFFF
     - Upper linear limit of B
   * - 0x002C
     - FRAME_COUNT
     - [31:0]
     - FRAME_COUNT
     - RO
     - 0
     - Frames ended since the last core reset

The ID register reads 0x484C5206. ``PASS_DONE`` behaves differently in the
two releases, as listed below.

.. list-table:: ``STATUS.PASS_DONE`` by release
   :header-rows: 1
   :widths: 15 85

   * - Release
     - Behaviour
   * - 1.0
     - Set when a pass completes. Only a core reset clears it, and writes
       have no effect on it.
   * - 1.1
     - Set when a pass completes. A write with ``WSTRB[0]`` high and data
       bit 2 set clears it. Writing 0 to bit 2, or any write with
       ``WSTRB[0]`` low, leaves it. A core reset also clears it. A clearing
       write that takes effect at the edge at which a completing pass sets
       the bit leaves it set (section 6).

The uses of ``KNEE_RATIO``, ``KNEE_MIN``, ``BLEND`` and ``SMOOTH`` are given
in the specification, section 4.4, and those of the limits in section 4.7.
Software loads each channel's limits together with its encoding curve.

5.3 Curves
----------

The four curves are 256-word windows, with word n at the window base plus
4n. Their contents are kept through both resets and are not known after
power-up, so output codes are not defined until every curve has been
written. The word formats are listed below.

.. list-table:: Curve windows
   :header-rows: 1
   :widths: 16 20 14 25 25

   * - Window
     - Name
     - Access
     - [31:16]
     - [15:0]
   * - 0x1000-0x13FC
     - ROLLOFF_CURVE
     - RW
     - LEVEL, u16, 16 fraction bits
     - CFAC, u16, 15 fraction bits
   * - 0x2000-0x23FC
     - ENC_CURVE_R
     - RW
     - BASE, u16, 4 fraction bits
     - SLOPE, s16, 4 fraction bits
   * - 0x3000-0x33FC
     - ENC_CURVE_G
     - RW
     - BASE, u16, 4 fraction bits
     - SLOPE, s16, 4 fraction bits
   * - 0x4000-0x43FC
     - ENC_CURVE_B
     - RW
     - BASE, u16, 4 fraction bits
     - SLOPE, s16, 4 fraction bits

Every other address is unmapped. The knee table and the statistics banks
cannot be reached over AXI.

6. Ordering and shared resources
================================

Curves, limits and knee settings are meant to be written in blanking, and
the outputs are then exactly those of the reference model. The table below
gives the outcome wherever two requests can meet on one address or
resource, including writes made during video.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Pixel read and AXI access to one curve in the same cycle
     - The pixel read wins. The AXI access takes the first cycle in which no
       pixel reads that curve, such as a gap in the stream, a stalled cycle
       or the end of a frame. While pixels read the curve in every cycle the
       wait has no bound.
   * - AXI read of a curve while a pixel's read data of that curve waits in
       a stall
     - A hold register keeps the pixel's data, so the AXI read never waits
       for the stall to end and the pixel's output is unchanged.
   * - AXI write of a curve word during video
     - Every pixel read of that curve issued after the edge at which
       ``s_axi_bvalid`` rises sees the new word, so every pixel accepted
       after that edge uses it. A pixel already in the pipeline uses either
       the old or the new word.
   * - AXI write and a later AXI read of the same address
     - The read returns the written value, because the slave finishes the
       write before it takes the read.
   * - AXI write and AXI read valid at the same edge
     - The write goes first when its address and data are both valid at
       the edge at which the idle slave takes a transaction, and the read
       otherwise (section 5.1).
   * - ``LIMIT_R``, ``LIMIT_G`` or ``LIMIT_B`` write during video
     - Pixels that enter the bisection after the edge at which
       ``s_axi_bvalid`` rises use the new limits, so every pixel accepted
       after that edge does. A pixel already in the pipeline may use the
       old limits, the new ones, or the old ones in some bisection steps
       and the new ones in the rest, so its codes are not defined.
   * - ``KNEE_RATIO``, ``KNEE_MIN``, ``BLEND``, ``SMOOTH`` or ``CTRL`` write
       and a knee pass
     - A pass samples these settings when it starts at the end of its frame
       and runs to its end with them. A write whose B response has
       transferred before the frame's ``pix_in_eof`` pixel is accepted is
       used by that frame's pass. A write whose address is taken after the
       pass has ended is used from the next pass. A write in between is used
       by either pass.
   * - Knee pass and the next frame
     - The input is held after ``pix_in_eof`` until the pass and the fetch
       of the next frame's first knee table words have ended, so the next
       frame uses the new knee table from its first pixel.
   * - Statistics unit and knee pass on the statistics banks
     - Frame f, counted from 0 after a core reset, writes bank f mod 2.
       The pass reads the bank of the frame that has just ended, while the
       next frame, once released, writes the other bank. No statistic of an
       earlier frame survives into a frame, because the first line of each
       region row writes its words without reading them.
   * - Geometry error and a write of 1 to ``STATUS.GEOM_ERR`` in the same
       cycle
     - The error wins and the bit stays set.
   * - Completing knee pass and a write of 1 to ``STATUS.PASS_DONE``
       (release 1.1)
     - When the write takes effect (section 5.1) at the edge at which the
       pass sets ``PASS_DONE`` (section 4.3), the set wins and the bit stays
       set, so no pass is lost. A write that takes effect at an earlier edge
       is followed by the set and the bit reads 1. A write at a later edge
       clears the bit.
   * - Read of ``STATUS`` and a set of ``PASS_DONE`` or ``GEOM_ERR``
     - The read returns the value held after the first ``clk`` edge after
       its address transfer (section 5.1). A bit set at a later edge is
       seen by the next read.
   * - Stall (``pix_out_ready`` low) and AXI accesses
     - AXI accesses proceed, and curve accesses find free cycles, since a
       stalled pipeline issues no pixel reads. Register accesses are not
       affected.
   * - Stall and the statistics unit or a knee pass
     - Region writes that have started, and a knee pass, run on. Pixels
       reach the statistics unit as the pipeline advances.
   * - Stall and the pass-through
     - None. The pass-through is never stalled.
   * - Core reset and an AXI access
     - SLVERR (section 7.2).
   * - AXI reset and a curve access waiting for a free cycle
     - The access is carried out whole or cancelled (section 7.3).

7. Resets
=========

7.1 Synchronization and minimum lengths
---------------------------------------

Each reset is asserted asynchronously at its port and synchronized, in
assertion and release, in its own clock domain (specification, section 3.2).
The first synchronized stage clears the port handshake registers and the
registers that pass requests and responses between the two clocks. One
cycle later the rest of the domain's logic enters reset. The other domain
sees only the synchronized reset. Both clocks must run while a reset is low.

The timing of each reset, counted in edges of its own clock, is listed
below. When the reset port changes close to a clock edge, the synchronizer
may take one edge more.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 14 14 18 34 20

   * - Reset
     - Clock
     - Minimum length
     - Domain in reset
     - Ports ready again
   * - ``rst_n``
     - clk
     - 8 clk cycles
     - From edge 3 after ``rst_n`` falls
     - ``pix_in_ready`` no earlier than edge 4 after ``rst_n`` rises
   * - ``axi_rst_n``
     - axi_clk
     - 8 axi_clk cycles
     - From edge 3 after ``axi_rst_n`` falls
     - ``s_axi_awready`` and ``s_axi_arready`` no earlier than edge 4 after
       ``axi_rst_n`` rises

A reset shorter than its minimum length is not supported. The minimum
lengths cover the synchronizer stages, the cleared handshake and crossing
registers, and an AXI access already in progress. Both resets may be
asserted together, overlapping or one after the other, in any order.

7.2 Core reset
--------------

The port behaviour of a core reset (``rst_n``) alone is listed below by
phase.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 25 75

   * - Phase
     - Behaviour at the ports
   * - From ``rst_n`` falling to the edge at which the core enters reset
     - The ports work as usual. Pixels accepted in this phase are dropped
       when the core enters reset. Output pixels that transfer are whole
       and correct.
   * - Edge at which the core enters reset
     - A pixel that transfers at the input at this edge is dropped, and an
       output pixel that transfers at this edge is whole and correct.
       ``pix_in_ready`` and ``pix_out_valid`` are low after it. Every pixel
       in the pipeline is dropped.
   * - Core in reset
     - Statistics of the current frame are discarded and a running knee
       pass is abandoned. Registers return to their reset values, and curve
       contents are kept. The pass-through is not affected and passes every
       word. Every AXI access not yet answered completes with SLVERR,
       writes nothing and reads zero, and one already presented on the B or
       R channel keeps its response.
   * - Release
     - ``pix_in_ready`` rises no earlier than edge 4 after ``rst_n`` rises. A
       pixel offered in the first cycle after release waits for it and is
       then accepted as the first pixel of frame 0.
   * - First AXI access after release
     - An access taken in the first cycle after ``rst_n`` rises completes
       with SLVERR or with OKAY, depending on when it reaches the core. An
       access taken from edge 4 of ``axi_clk`` after ``rst_n`` rises
       completes normally.
   * - After release
     - The block behaves as after power-up with the curves kept. Frame 0
       writes statistics bank 0 and gets no knee pass, and the upsampler
       delivers the full-scale knee until the first pass. The first pass
       loads the smoothing state of every region with its target.

The output stream around a core reset is therefore the expected stream of
the pixels accepted before the reset, cut off at some pixel, followed by the
expected stream of the pixels accepted after release, computed from the
reset values of the registers and the kept curves. A curve write that is
answered with SLVERR because the reset asserted while it was in flight may
have reached the SRAM, so its word holds either the old or the new value.

7.3 AXI reset
-------------

An AXI reset (``axi_rst_n``) alone acts only on the AXI domain and the
register block's access state, and is listed below by phase.

.. list-table:: AXI reset
   :header-rows: 1
   :widths: 25 75

   * - Phase
     - Behaviour at the ports
   * - Edge at which the AXI domain enters reset
     - An address or data transfer at this edge is dropped.
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready`` and ``s_axi_rvalid`` are low after it.
   * - AXI domain in reset
     - A transaction in flight is dropped without a response. A write that
       had already been carried out keeps its effect. A curve access that
       still waits for a free cycle at the second ``clk`` edge after the
       domain enters reset is cancelled and not carried out. One that finds
       its cycle earlier is carried out whole, so the curve word holds its
       old or its new value. The completion of an access already issued is
       ignored. Registers keep their
       values, and pixels and the pass-through flow on with the current
       settings.
   * - Release
     - ``s_axi_awready`` and ``s_axi_arready`` rise no earlier than edge 4
       after ``axi_rst_n`` rises. An access offered in the first cycle after
       release waits for them and then completes normally. No response of a
       transaction from before the reset reaches it.

7.4 Both resets
---------------

With both resets low, the effects of sections 7.2 and 7.3 apply together.
When the AXI domain is released first, accesses complete with SLVERR until
the core is out of reset. When the core is released first, pixels flow with
the reset values of the registers, and the AXI ports stay idle until the AXI
domain is released.

7.5 Scan mode
-------------

With ``scan_mode`` = 1 the synchronizers are bypassed and each reset port
acts directly on its domain. A reset port then resets its domain's logic as
it falls and releases it as it rises, and the port handshake registers clear
at the first edge of their clock after the fall. The edge counts of section
7.1 then do not apply.
