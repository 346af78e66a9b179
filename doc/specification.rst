.. ---------------------------------------------------------------
.. specification.rst  ijssel-hlr block specification
.. ---------------------------------------------------------------

==========================
ijssel-hlr Specification
==========================

1. Design
=========

ijssel-hlr is a hue-preserving adaptive highlight rolloff engine for the video
path of a 1080p30 broadcast camera head. It sits between the color corrector
and the output formatter. Pixels arrive as three 16-bit linear RGB components
at up to one pixel per cycle of the 120 MHz core clock and leave as three
12-bit encoded components, in order and with a fixed latency.

Each pixel is transformed to an intensity and two chroma axes. Intensity above
an adaptive knee is compressed by a programmable curve, and both chroma axes
are scaled by one factor from the same curve, so hue holds. A bisection then
finds the largest chroma scale at which every encoded component stays inside
its code range, and the three channels pass their own programmable encoding
curves. The knee and gain are set once per frame, in vertical blanking, from
the maxima of 64 x 64 regions of the previous frame, and are interpolated
bilinearly at every pixel.

The block is one flat hard macro, level and top module ``ijssel_hlr``, on IHP
SG13G2. Curves and settings are loaded over an AXI4-Lite slave on a 60 MHz
clock that is divided from the core clock outside the block. The chip's
130-bit frame-store write bus crosses the block through two register stages.

2. Ports
========

The ports are listed below by interface. All inputs and outputs are sampled
and launched at the rising edge of the clock named in the table.

.. table:: Ports

   =================== ===== ===== ========= =========================================
   Port                Dir   Bits  Clock     Function
   =================== ===== ===== ========= =========================================
   clk                 in    1               Core clock, 120 MHz
   rst_n               in    1     async     Core reset, low active
   axi_clk             in    1               AXI clock, clk divided by two
   axi_rst_n           in    1     async     AXI reset, low active
   pix_in_valid        in    1     clk       Input pixel valid
   pix_in_ready        out   1     clk       Input pixel ready, a register output
   pix_in_data         in    48    clk       {R, G, B}, 16 bits each, linear
   pix_in_eol          in    1     clk       Last pixel of a line
   pix_in_eof          in    1     clk       Last pixel of a frame
   pix_out_valid       out   1     clk       Output pixel valid
   pix_out_ready       in    1     clk       Output pixel ready
   pix_out_data        out   36    clk       {R, G, B}, 12 bits each, encoded
   pix_out_eol         out   1     clk       Last pixel of a line
   pix_out_eof         out   1     clk       Last pixel of a frame
   s_axi_aw*           in    15+1  axi_clk   Write address (awaddr, awvalid), awready out
   s_axi_w*            in    32+5  axi_clk   Write data (wdata, wstrb, wvalid), wready out
   s_axi_b*            out   2+1   axi_clk   Write response (bresp, bvalid), bready in
   s_axi_ar*           in    15+1  axi_clk   Read address (araddr, arvalid), arready out
   s_axi_r*            out   32+3  axi_clk   Read data (rdata, rresp, rvalid), rready in
   fs_in_data          in    128   clk       Frame-store write data
   fs_in_valid         in    1     clk       Frame-store write valid
   fs_in_last          in    1     clk       Frame-store write last
   fs_out_data         out   128   clk       fs_in_data two cycles later
   fs_out_valid        out   1     clk       fs_in_valid two cycles later
   fs_out_last         out   1     clk       fs_in_last two cycles later
   scan_en             in    1               Scan shift enable
   scan_mode           in    1               Scan mode, bypasses reset synchronizers
   scan_in             in    8               Scan chain inputs, 7 on clk, bit 7 on axi_clk
   scan_out            out   8               Scan chain outputs
   =================== ===== ===== ========= =========================================

A pixel transfers at a rising edge of ``clk`` at which valid and ready are both
high. ``pix_in_eol`` marks the last pixel of a line. ``pix_in_eof`` marks the
last pixel of a frame and is only valid together with ``pix_in_eol``. The same
holds for the output flags, which travel with their pixel.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are listed below.

.. table:: Clocks

   ========= ========== ======================== =====================================
   Clock     Period     Uncertainty setup/hold   Sinks
   ========= ========== ======================== =====================================
   clk       8.333 ns   0.25 / 0.05 ns           Pipeline, statistics, knee unit,
                                                 registers, SRAMs
   axi_clk   16.667 ns  0.50 / 0.50 ns           AXI front end
   ========= ========== ======================== =====================================

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges
coincide with every other rising edge of ``clk``. Both clocks are defined on
their ports with the same origin and are timed together, so a transfer between
the AXI front end and the register block is a single-cycle path of the core
period, with no synchronizer. The register block registers each request on
``clk`` before it decodes the address, so a path from ``axi_clk`` to ``clk``
passes no logic other than a synchronous clear. Paths from ``clk`` to
``axi_clk`` start at the response registers and pass the front end's state
logic. A signal that
crosses from ``clk`` to ``axi_clk`` is held for at least two core cycles.

3.2 Resets
----------

Each reset is synchronized in its own clock domain by a two-stage
synchronizer that synchronizes assertion as well as release. The first
synchronized stage clears the port handshake registers (``pix_in_ready``,
``pix_out_valid``, the AXI ready and valid outputs) and the registers that
pass requests and responses between the two clocks. These are cleared
synchronously. One cycle later a third stage resets the rest of the
domain's logic. A port therefore stops accepting transfers at the same edge at
which the logic behind it enters reset, and a pixel or request that transfers
at that edge is dropped. In scan mode (``scan_mode`` = 1) the synchronizers
are bypassed and the reset port acts directly.

The table below gives the minimum assertion length of each reset and what a
reset of one domain alone does.

.. table:: Resets

   =========== ================ ==========================================================
   Reset       Minimum length   Effect
   =========== ================ ==========================================================
   rst_n       8 clk cycles     ``pix_in_ready`` and ``pix_out_valid`` are low from the
                                third rising edge after ``rst_n`` falls until after
                                release. Pixels in flight are dropped.
                                Statistics of the current frame are discarded, and no
                                knee pass runs at the end of the first frame after
                                release. The
                                upsampler returns to the full-scale knee (section 4.4).
                                Registers return to their reset values. SRAM contents are
                                kept. An AXI access to any register or curve while the
                                core is in reset completes with SLVERR, including one in
                                flight when the reset asserts. The pass-through is not
                                affected.
   axi_rst_n   8 axi_clk cycles The AXI outputs are cleared and any transaction in flight
                                is dropped without a response. The register block cancels
                                an access that still waits for its SRAM two core cycles
                                after the reset asserts, so a curve word holds either
                                its old or its new value. It ignores the completion of
                                an access already issued, so no response of an earlier
                                transaction reaches a later one. Pixels and the
                                pass-through flow on with the current settings.
   =========== ================ ==========================================================

After release, ``pix_in_ready`` rises no earlier than the fourth rising edge of
``clk`` after ``rst_n`` rises, and ``s_axi_awready`` and ``s_axi_arready`` rise no
earlier than the fourth rising edge of ``axi_clk`` after ``axi_rst_n`` rises. An
AXI access accepted from the fourth rising edge of ``axi_clk`` after ``rst_n``
rises is served normally, and one accepted earlier may get SLVERR or be served.
A curve write that was in flight when the core reset asserted leaves its word
with either the old or the new value. Both resets may be asserted together, in
any order.

3.3 Modes
---------

Two timing modes exist.

.. table:: Modes

   ======= ============================== =================================
   Mode    Case analysis                  Clocks
   ======= ============================== =================================
   func    scan_en = 0, scan_mode = 0     clk 8.333 ns, axi_clk 16.667 ns
   shift   scan_en = 1, scan_mode = 1     both 40 ns (25 MHz)
   ======= ============================== =================================

Eight scan chains are stitched after placement. Chains 0 to 6 hold the
``clk`` flip-flops and chain 7 the ``axi_clk`` flip-flops, so no lockup latch
is needed. ``scan_en`` drives the test enable of every clock gate.

4. Pixel function
=================

4.1 Number formats and rounding
-------------------------------

All values are integers. ``sN`` is an N-bit two's complement number and
``uN`` an N-bit unsigned number. ``x >>> n`` is an arithmetic shift right,
which rounds toward minus infinity.

Every narrowing rounds to nearest with ties away from zero and then saturates
to the range of its result. For a division by ``2**n`` this is

.. code-block:: text

   rnd(x, n) = sign(x) * floor((abs(x) + 2**(n-1)) / 2**n)

and ``sat(x, lo, hi)`` limits ``x`` to ``lo .. hi``. The formats below give the
range of every result.

4.2 Opponent transform
----------------------

The input components R, G and B (u16) pass the reversible YCoCg-R lifting
transform.

.. code-block:: text

   Co = R - B                               s17
   t  = B + (Co >>> 1)                      u16
   Cg = G - t                               s17
   Y  = t + (Cg >>> 1)                      u16

Its exact inverse is

.. code-block:: text

   t = Y - (Cg >>> 1)
   G = Cg + t
   B = t - (Co >>> 1)
   R = B + Co

4.3 Region statistics
---------------------

Each frame is divided into regions of 64 x 64 pixels, counted from the top
left pixel. The last region of a line or frame may be narrower or shorter.
For every region the statistics unit records the maximum of Y and the maximum
of the chroma magnitude

.. code-block:: text

   M = max(abs(Co), abs(Cg))                u16, saturated

A statistics word is ``{Mmax[15:0], Ymax[15:0]}``. With ``nx64 =
ceil(W / 64)`` regions in a line of a frame of width W, the word of region
column i and region row j is at address ``j * nx64 + i`` of the frame's bank.
Frames alternate between bank 0 and bank 1, beginning with bank 0 after reset.
The first line of each region row writes its segment maxima without reading
the bank, so no word of an earlier frame survives into the frame.

4.4 Knee pass
-------------

A knee pass runs after the end of a frame when all of the following hold:
``CTRL.PASS_EN`` is set, the frame has no geometry error (section 8), and at
least one end of frame was accepted between the last core reset and the
first pixel of the frame. It works on the frame's finished bank while the
next frame is held at the input.

The pass reduces the 64 x 64 maxima to two coarser levels, taking the
maxima of Y and of M separately. A 128 x 128 region (p, q) takes the maximum over the 64 x 64 regions i in {2p, 2p+1} and
j in {2q, 2q+1} that exist. A 256 x 256 region takes the maximum over the
64 x 64 regions i in {4P .. 4P+3} and j in {4Q .. 4Q+3} that exist. The
grid has ``nx = ceil(W / 128)`` columns and ``ny = ceil(H / 128)`` rows, at
most 15 x 9 = 135 regions at 1920 x 1088.

For each 128 x 128 region, with its own maxima (Yo, Mo) and those of its
256 x 256 parent (P = p >> 1, Q = q >> 1) as (Yp, Mp), the pass computes the
target knee, the smoothed knee and the gain. ``KNEE_RATIO``, ``KNEE_MIN``,
``BLEND`` and ``SMOOTH`` are the register values sampled when the pass starts.

.. code-block:: text

   Yb = Yo + rnd((Yp - Yo) * BLEND, 16)                          u16
   Mb = Mo + rnd((Mp - Mo) * BLEND, 16)                          u16
   T  = max(KNEE_MIN, rnd(Yb * KNEE_RATIO, 16))                  u16

The knee is smoothed across frames with the first-order recursion of
"Implementation of Voltage Regulation in a Spread-Spectrum-Clocked Buck
Converter", section III, y[n] = y[n-1] + a (x - y[n-1]). The state S is a
u32 with 16 fraction bits, and the coefficient a is ``SMOOTH``, a u16 with 16
fraction bits.

.. code-block:: text

   load:      S' = T * 2**16
   otherwise: S' = S + rnd((T * 2**16 - S) * SMOOTH, 16)         u32
   K  = sat(rnd(S', 16), 0, 65535)                               u16

The pass loads (first branch) in every word when it is the first pass after a
core reset, or when its grid (nx, ny) differs from the grid of the previous
pass. Otherwise S is the state that the previous pass wrote for the region.

The gain maps the region's headroom above the knee onto the rolloff curve.

.. code-block:: text

   Pk = min(65535, Yb + rnd(Mb, 1))                              u16
   D  = Pk - K
   G  = 65535                                     when D <= 0
   G  = min(65535, floor((2**29 + D) / (2 * D)))  when D > 0      u16, 12 fraction bits

The last line is 2**28 / D rounded to nearest with ties up. The gain is
computed by one shared iterative divider.

The pass writes ``{G[15:0], S'[31:0]}`` to knee table address ``q * 16 + p``
for every region of the grid, and records the grid (nx, ny). It then fetches
the table words that the upsampler needs for line 0 of the next frame, after
which the input accepts the next frame.

4.5 Upsampler
-------------

The upsampler delivers a knee K and gain G for every pixel from its position
(x, y) in the frame. Grid point (c, r) of the 128 x 128 grid lies at the
centre of its region, at x = 128 c + 64, y = 128 r + 64. The grid used is the
one recorded by the last completed pass, (nx, ny), whatever the size of the
current frame. A table word gives the grid point's knee
``Kt = sat(rnd(S, 16), 0, 65535)`` and gain ``Gt``.

.. code-block:: text

   fx = max(0, x - 64)        c0 = min(fx >> 7, nx - 1)      c1 = min(c0 + 1, nx - 1)
   wx = fx & 127              when (fx >> 7) < nx - 1, else 0
   fy = max(0, y - 64)        r0 = min(fy >> 7, ny - 1)      r1 = min(r0 + 1, ny - 1)
   wy = fy & 127              when (fy >> 7) < ny - 1, else 0

   Kv0 = Kt(c0, r0) * (128 - wy) + Kt(c0, r1) * wy               u23
   Kv1 = Kt(c1, r0) * (128 - wy) + Kt(c1, r1) * wy               u23
   K   = rnd(Kv0 * (128 - wx) + Kv1 * wx, 14)                    u16

The gain G is interpolated alike from Gt. Before the first pass after a core
reset the upsampler delivers K = 65535 and G = 4096, so no pixel is rolled
off.

4.6 Rolloff
-----------

The rolloff curve is a 256-word table. A word is ``{LEVEL[15:0],
CFAC[15:0]}``, with LEVEL a u16 fraction of the headroom above the knee (16
fraction bits) and CFAC the chroma factor, a u16 with 15 fraction bits.

.. code-block:: text

   E   = Y - K when Y > K, else 0                                u16
   U   = min(65535, rnd(E * G, 12))                              u16
   idx = U >> 8
   {LEVEL, CFAC} = curve[idx]

   when Y > K:
     Y'  = K + rnd((65535 - K) * LEVEL, 16)                      u16
     Co' = sat(rnd(Co * CFAC, 15), -65536, 65535)                s17
     Cg' = sat(rnd(Cg * CFAC, 15), -65536, 65535)                s17
   otherwise:
     Y' = Y, Co' = Co, Cg' = Cg

The curve is read for every pixel, also when the result is not used.

4.7 Gamut bisection
-------------------

The bisection finds the largest chroma scale s in [0, 1] at which the
inverse transform of (Y', s Co', s Cg') lies within the linear limits of
every channel. Each channel c has a lower limit ``LO_c`` and an upper limit
``HI_c`` (``LIMIT_R``, ``LIMIT_G``, ``LIMIT_B``), which software loads with
the encoding curve so that they mark where the curve's code leaves 0 to 4095.
With ``N = BISECT_STEPS`` steps and F = N - 1, the scale is s = m / 2**F with
m in 0 .. 2**F, and a candidate m is feasible when

.. code-block:: text

   Co_m = rnd(Co' * m, F)                                        s17
   Cg_m = rnd(Cg' * m, F)                                        s17
   R_m  = Y' - (Cg_m >>> 1) - (Co_m >>> 1) + Co_m
   G_m  = Y' - (Cg_m >>> 1) + Cg_m
   B_m  = Y' - (Cg_m >>> 1) - (Co_m >>> 1)
   feasible(m) = LO_R <= R_m <= HI_R and LO_G <= G_m <= HI_G and LO_B <= B_m <= HI_B

The search takes one step a cycle.

.. code-block:: text

   step 0:            m = 2**F when feasible(2**F), else m = 0
   step i (1 .. F):   when m < 2**F and feasible(m + 2**(F-i)), m = m + 2**(F-i)

The result is (Y', Co_m, Cg_m) for the final m. When no candidate is
feasible, m = 0 and the chroma is removed. The search assumes that m = 0 is
feasible, which holds when Y' lies within every channel's limits. Otherwise
the procedure as written decides, and it may return 0 where a larger m would
pass. ``BISECT_STEPS`` is 6, the depth chosen after trial synthesis, so s
has a resolution of 1/32.

4.8 Inverse transform and encoder
---------------------------------

The result of the bisection passes the inverse transform of section 4.2, and
each of R, G and B is saturated to 0 .. 65535. Each channel then passes its own
256-word encoding curve. The 16-bit value x is split into a 3-bit group e and
a 5-bit mantissa, so that all 256 words are reachable.

.. code-block:: text

   e = 0 when x < 512, else floor(log2(x)) - 8                   1 .. 7
   w = 4 when e = 0, else e + 3                                  segment width 2**w
   idx = 32 e + ((x >> w) & 31)
   f   = (x & (2**w - 1)) << (10 - w)                            u10
   {BASE, SLOPE} = curve[idx]                                    BASE u16, SLOPE s16
   S   = BASE * 2**10 + SLOPE * f
   code = sat(rnd(S, 14), 0, 4095)                               u12

BASE is the code at the start of the segment with 4 fraction bits, and SLOPE
the code change across the whole segment with 4 fraction bits. A curve word
is ``{BASE[15:0], SLOPE[15:0]}``.

5. Pipeline and latency
=======================

Every pipeline register and every SRAM read capture of the pixel path loads
on one signal, ``advance``, which is a register in the output buffer. The
stages are listed below.

.. table:: Pipeline stages

   ================================================ ======== ==========
   Stage group                                      Cycles   Registers
   ================================================ ======== ==========
   Input register                                   1        P0
   Opponent transform                               2        P1, P2
   Rolloff, excess times gain                       2        P3, P4
   Rolloff, curve address, read and capture         2        P5, P6
   Rolloff, level and chroma factor, rounding       2        P7, P8
   Bisection                                        N        P9 .. P(8+N)
   Inverse transform and saturation                 1        P17
   Encoder, segment index                           1        P18
   Encoder, read and capture                        2        P19, P20
   Encoder, interpolation, rounding, saturation     2        P21, P22
   Output register                                  1        output buffer
   ================================================ ======== ==========

With ``pix_out_ready`` held high, a pixel accepted at a rising edge of ``clk``
is transferred at the output exactly 16 + N = 22 edges later. The limit is
22 + N cycles. The stages after the bisection keep the names P17 to P22 of the
planned depth of 8 whatever N is. The upsampler works in parallel with the opponent transform
and delivers K and G with the pixel at P2. The statistics unit takes Y, Co
and Cg at P2.

``pix_out_ready`` is registered at the port. The output buffer holds up to
three pixels. ``advance`` is loaded from the registered ready and the buffer
count, and is high when the buffer will hold at most one pixel after the
pending push. With ready held high the block passes one pixel per cycle.
When ``pix_out_ready`` is sampled high at edge e after a stall and stays
high, ``pix_in_ready`` is high from edge e + 2 at the latest within a frame.

The input keeps a two-entry skid buffer behind its port register, and
``pix_in_ready`` is a register output. Within a frame the input accepts one
pixel per cycle as long as the output is not stalled. After it accepts a pixel
with ``pix_in_eof``, ``pix_in_ready`` stays low until the knee pass, when one
runs, and the fetch of the next frame's first table words have ended.

6. Memories and access rules
============================

The seven SRAMs are IHP single-port macros behind wrappers, with the BIST
port tied off and ``A_DLY`` tied high. Their roles are listed below.

.. table:: Memories

   ===================== ================================ ===========================
   Role                  Macro                            Users
   ===================== ================================ ===========================
   Statistics bank 0, 1  RM_IHPSG13_1P_512x32_c2_bm_bist  Statistics unit writes the
                                                          frame's bank, knee pass
                                                          reads the finished one
   Knee table            RM_IHPSG13_1P_256x48_c2_bm_bist  Knee pass writes, upsampler
                                                          reads
   Rolloff curve         RM_IHPSG13_1P_256x32_c2_bm_bist  Pixel reads, AXI
   Encoder curve R, G, B RM_IHPSG13_1P_256x32_c2_bm_bist  Pixel reads, AXI
   ===================== ================================ ===========================

An AXI access to a curve takes the first cycle in which no pixel reads that
curve, so pixel reads always win. A pixel read that is stalled keeps its data
in a hold register, so an AXI read never waits for ``advance``. An AXI write
of a curve word is seen by every pixel read of that curve issued after the
edge at which ``s_axi_bvalid`` rises. The knee table and the statistics banks
are not accessible over AXI.

7. Register map
===============

The AXI4-Lite slave decodes a 15-bit byte address. Accesses are 32 bits wide
and must be word aligned. ``WSTRB`` selects the bytes written, in registers
and in curves alike. An access to an unmapped or unaligned address, or any
access while the core is in reset, completes with SLVERR, writes nothing and
reads zero. The slave handles one transaction at a time. Once idle, it takes
the next transaction at the first edge at which a read address is valid or
the write address and the write data are both valid. It takes the write when
both are valid at that edge, and otherwise the read. A write address or data
that becomes valid later waits until the read's response has transferred.

.. table:: Register map

   ============== ================ ====== ============ ================================
   Address        Name             Access Reset        Function
   ============== ================ ====== ============ ================================
   0x0000         ID               RO     0x484C5206   0x484C52 and BISECT_STEPS
   0x0004         CTRL             RW     0x00000001   Bit 0 PASS_EN
   0x0008         STATUS           RO/W1C 0x00000000   Bit 0 GEOM_ERR (W1C),
                                                       bit 1 PASS_BUSY, bit 2 PASS_DONE
                                                       (W1C from release 1.1)
   0x000C         FRAME_SIZE       RO     0x00000000   Width [10:0], height [26:16]
                                                       of the last frame
   0x0010         KNEE_RATIO       RW     0x0000C000   u16, 16 fraction bits
   0x0014         KNEE_MIN         RW     0x00004000   u16
   0x0018         BLEND            RW     0x00004000   u16, 16 fraction bits
   0x001C         SMOOTH           RW     0x00004000   u16, 16 fraction bits
   0x0020         LIMIT_R          RW     0xFFFF0000   LO_R [15:0], HI_R [31:16]
   0x0024         LIMIT_G          RW     0xFFFF0000   LO_G [15:0], HI_G [31:16]
   0x0028         LIMIT_B          RW     0xFFFF0000   LO_B [15:0], HI_B [31:16]
   0x002C         FRAME_COUNT      RO     0x00000000   Frames ended since reset, u32
   0x1000-0x13FC  ROLLOFF_CURVE    RW     unknown      256 words {LEVEL, CFAC}
   0x2000-0x23FC  ENC_CURVE_R      RW     unknown      256 words {BASE, SLOPE}
   0x3000-0x33FC  ENC_CURVE_G      RW     unknown      256 words {BASE, SLOPE}
   0x4000-0x43FC  ENC_CURVE_B      RW     unknown      256 words {BASE, SLOPE}
   ============== ================ ====== ============ ================================

Unused register bits read zero and ignore writes. A write to a read-only
register completes with OKAY and changes nothing. ``PASS_DONE`` is set when a
pass completes. In release 1.0 it stays set until a core reset. From release
1.1 a write with ``WSTRB[0]`` high and data bit 2 set also clears it, and a
clearing write that takes effect at the ``clk`` edge at which a completing
pass sets the bit leaves it set, so no pass is lost. Writing 0 to bit 2, or a
write with ``WSTRB[0]`` low, leaves it unchanged. ``PASS_BUSY`` is high from
the end of a frame whose pass will run until the pass ends, and falls one
``clk`` edge before ``PASS_DONE`` is set. ``FRAME_SIZE`` and
``FRAME_COUNT`` change when a pixel with ``pix_in_eof`` leaves the statistics
unit. ``PASS_BUSY`` rises after the frame's last statistics are written, 3 to
7 ``clk`` edges after ``FRAME_COUNT`` changes, so a read in between can
return both bits low. Register writes to ``LIMIT_*`` take effect for pixels
that enter the bisection after the edge at which ``s_axi_bvalid`` rises, and
curves and limits are meant to be written in blanking.

8. Frame geometry
=================

Frame width W and height H are learnt from the flags. W is the number of
pixels up to and including the first ``pix_in_eol`` of the frame, and H the
number of lines up to and including the line that carries ``pix_in_eof``. A
legal frame has 64 <= W <= 1920, 64 <= H <= 1088, and every line W pixels
long. A frame that breaks any of these rules, or that sets ``pix_in_eof``
without ``pix_in_eol``, has a geometry error. Its pixels pass the pipeline as
usual, ``STATUS.GEOM_ERR`` is set, its statistics are not written after the
error is seen, and no knee pass runs at its end, so the knee table and grid
stay as they were. Positions beyond x = 1919 or y = 1087 are taken as 1919
and 1087. The position x restarts at every end of line, also in a frame with
an error. When no end of line comes before the end of frame, W is the length
of the last line. ``FRAME_SIZE`` is updated for every frame, with each field
saturated at 2047. The bank alternates at every frame, also after an error.
A missing end of frame never stalls the block, because the input is held
only after an accepted ``pix_in_eof``. In a frame with an error, the knee and gain of
the line that follows a line shorter than 28 pixels are not defined, because
the upsampler's prefetch of that line's first table columns takes 28
cycles.

9. Pass-through
===============

``fs_out_data``, ``fs_out_valid`` and ``fs_out_last`` equal ``fs_in_data``,
``fs_in_valid`` and ``fs_in_last`` two rising edges of ``clk`` earlier. The
pass-through has no handshake and is never stalled, and it is not affected
by either reset.

10. Floorplan
=============

10.1 Outline
------------

The block is a rectangle whose core is 1.3 times as wide as it is tall.
Utilization is the standard-cell area after synthesis and scan insertion plus
the SRAM area, over the core area, and it is 53% at the start of placement.
``flow/floorplan.py`` derives the outline from the synthesized netlist. It
counts every flip-flop at the area of its scan twin and every tie load as a
tie cell of its own, and it leaves out the synthesis buffers that the
floorplan removes. The core width is rounded to the 0.48 um site and the
height to the 3.78 um row, and the die adds 9.6 um on the west and east and
7.56 um on the south and north. At the planned 0.43 mm2 of standard cells and
0.428 mm2 of SRAMs the core is about 1.62 mm2, or 1,450 x 1,116 um. At the
start of placement the design must lie within 0.5 points of 53% utilization
and within 0.01 of the 1.3 aspect ratio. Global placement aims at a density
of 0.60.

10.2 Macros
-----------

Data flows from west to east. Every SRAM stands at an edge of the core with
its pins facing the logic. The pins of an unrotated macro lie on its bottom
edge. ``flow/macro_place.tcl`` finds each macro by its master and
hierarchical name, places it and fixes it. The sites are listed below in core
coordinates of its lower left corner, where W and H are the core width and
height and s is H / 1,116 um.

.. table:: Macro sites

   ================= ============================ ====== ===== ======================== =========
   Role              Instance                     Orient Edge  Lower left (um)          Pins face
   ================= ============================ ====== ===== ======================== =========
   Statistics bank 0 u_stats.u_bank0              R90    west  0, 170 s                 east
   Statistics bank 1 u_stats.u_bank1              R0     north 0, H - 191.34            south
   Knee table        u_knee.u_table               MX     south 0, 0                     north
   Rolloff curve     u_rolloff.u_curve            R90    south W / 2 + 70, 0            east
   Encoder curve B   u_encoder.u_lane_b.u_curve   MX     south W - 436.64, 0            north
   Encoder curve G   u_encoder.u_lane_g.u_curve   R270   east  W - 118.78, 190 s        west
   Encoder curve R   u_encoder.u_lane_r.u_curve   R0     north W - 436.64, H - 118.78   south
   ================= ============================ ====== ===== ======================== =========

The footprints are 416.64 x 191.34 um for the 512x32, 596.48 x 118.78 um for
the 256x48 and 416.64 x 118.78 um for the 256x32, with width and height
swapped for R90 and R270. Positions are rounded down to the site and row
grid, except that the rolloff curve is rounded up to keep its keep-out out
of the channel. Encoders B and R stand 20 um from the east edge. A macro off
the manufacturing grid, outside the core or on another macro stops the flow.

Every macro has a keep-out of 40 um beyond its pin side and 20 um beyond its
other sides, clipped to the core. The keep-out is a placement blockage over
the macro and its margins, hard through placement and the clock tree. From
global routing on it is soft, since it holds the antenna diodes of section
10.6, so the legalizer may also put a repair buffer there; a hard blockage
4 um wide round each macro then keeps every cell that far from it. A cell
in the first row beside an SRAM's side, 2.1 to 2.4 um from it, breaks the
kit's NWell rule NW.b1 against the SRAM.

10.3 Pass-through channel
-------------------------

A channel 100 um wide, centred on the core's mid-width, runs from the south
edge to the north edge. No macro or keep-out enters it, and the floorplan
stops if one would. The frame-store pass-through crosses the block in this
channel, because the SRAMs block Metal1 to Metal4 and Metal5 runs
horizontally. Its 130 input pins lie on the south edge and its 130 output
pins on the north edge, both within the channel.

10.4 Pins
---------

Every signal pin is fixed before placement at the shape listed in
``grade/release_pins.txt`` (``grade/pins.tcl``), so that every build of the
block keeps one pin plan. The list holds the pins of the first layout, which
``flow/pins.tcl`` placed in one stretch of edge per interface from the macro
sites. Pins on the west and east edges are on Metal3, and pins on the south
and north edges on Metal2 and Metal4. The groups are listed below.

.. table:: Pin groups

   ==================== =============================== ====== ======================================== ==============
   Group                Ports                           Edge   Stretch                                  Layers
   ==================== =============================== ====== ======================================== ==============
   Pixel input          pix_in_*                        west   20 um above bank 0 to 40 um below bank 1 Metal3
   Pixel output         pix_out_*                       east   20 um above encoder G to 40 um below     Metal3
                                                               encoder R
   AXI4-Lite            s_axi_*, axi_clk, axi_rst_n     north  20 um east of bank 1 to the channel      Metal2, Metal4
   Scan                 scan_*                          south  20 um east of the knee table to 15 um    Metal2, Metal4
                                                               west of the channel
   Core clock and reset clk, rst_n                      south  the 15 um west of the channel            Metal2, Metal4
   Pass-through in      fs_in_*                         south  the channel                              Metal2, Metal4
   Pass-through out     fs_out_*                        north  the channel                              Metal2, Metal4
   ==================== =============================== ====== ======================================== ==============

10.5 Routing layers
-------------------

Signals and clocks are routed on Metal2 to Metal5. Metal1 carries the cell
pins and the supply rails. The supply grid uses Metal5 and TopMetal1, and
TopMetal2 belongs to the chip. The routing tracks of Metal1 to Metal5 are
made on the cell grid, 0.48 um across and 0.42 um upward, because the kit's
tracks miss the cells' pins.

``flow/fastroute.tcl`` reduces the global routing capacity of each layer as
listed below. Metal2 and Metal3 carry most of the pin access, so they are
reduced most.

.. table:: Global routing capacity reduction

   ======= =========
   Layer   Reduction
   ======= =========
   Metal2  65%
   Metal3  50%
   Metal4  15%
   Metal5  15%
   ======= =========

10.6 Antenna diodes at the SRAMs
--------------------------------

The SRAMs' LEF abstracts give each pin's own gate and metal area on
Metal2, but not the wire inside the SRAM behind the pin, nor the layer at
which an output's driver joins it. The router's antenna check
(``check_antennas``) therefore cannot judge a net that crosses an SRAM's
edge, and such a net can break the kit's antenna rule in the GDS while
that check passes. An SRAM's own wire takes up to 41% of the rule's
limit.

``flow/macro_diodes.tcl`` therefore puts an ``sg13g2_antennanp`` on the
net of each SRAM input pin, in the first rows of the SRAM's keep-out
(section 10.2) beside the pin, outside the 4 um next to the SRAM, and one
beside each gate input that an SRAM output drives. The diodes are legalized alone, with the keep-outs
lifted and every other cell locked, and are then fixed.
``flow/global_route_pre.tcl`` places them before the first global route,
and the ECO after routing (``flow/route_post.tcl``) gives a diode of its
own to each such pin that a repair has put on a new net. Every release
carries them.

11. Power grid
==============

The block has one supply, VDD and VSS at 1.2 V. The SRAM supply pins
``VDD!`` and ``VDDARRAY!`` join VDD, and ``VSS!`` joins VSS. The grid is
built by ``flow/pdn.tcl`` from the layers listed below.

.. table:: Grid layers

   ========= ========== ======= ================================= ===========================
   Layer     Direction  Width   Pitch per net                     Extent
   ========= ========== ======= ================================= ===========================
   Metal1    horizontal 0.44 um one rail per row boundary         core rows
   TopMetal1 vertical   2.2 um  34.2 um, VSS 14.9 um from VDD     whole core, block pins
   Metal5    horizontal 2.0 um  22.68 um, VSS 9.34 um from VDD    over the four upright SRAMs
   ========= ========== ======= ================================= ===========================

The TopMetal1 straps are the block's supply pins. The Metal1 rails connect to
them through stacked vias of a single cut, which leave most of Metal2 to
Metal4 free for signals.

The SRAM supply pins are Metal4 stripes along the macro's short side, in a
``VDD!`` band 38.8 um long and a ``VDDARRAY!`` band 73.3 um long, with
``VSS!`` along the whole side. On the four upright macros (R0 and MX) the
Metal4 stripes are vertical, and a macro grid of Metal5 straps crosses them
and connects up to TopMetal1. On the three rotated macros (R90 and R270) the
stripes run east to west, parallel to Metal5, so the TopMetal1 straps drop
onto them through stacked vias. The TopMetal1 pitch follows from this. A
strap of 2.2 um at a 34.2 um pitch needs 36.4 um of band to be certain of a
whole VDD strap, which the 38.8 um ``VDD!`` band gives wherever a rotated
macro stands, and the ``VDDARRAY!`` band gets at least two. Each macro grid
keeps a halo of 2 um.

Static drop must stay within 3% of 1.2 V (36 mV) on each rail at the power of
the sustained workload. After the grid is built, ``flow/pdn_check.tcl``
checks that every supply pin of VDD and VSS, the SRAMs' included, reaches
the grid, and an unconnected pin stops the flow.

12. Clock tree
==============

12.1 Tree
---------

The ``clk`` tree is an H-tree rooted at the die centre, built by the OpenROAD
tree builder with sink clustering. Its buffers are sg13g2_buf_16, spaced at
most 100 um apart, and a leaf cluster holds at most 8 sinks, because the kit
limits every net to 8 loads. Each clock gate (``hlr_clock_gate``,
sg13g2_slgcp_1) is a sink of the ``clk`` tree and drives a tree of its own.
The gates of the pipeline stages take their enables from ``advance``, and
every gate takes its test enable from ``scan_en``.
``axi_clk`` gets its own tree, rooted at ``clkbuf_0_axi_clk``.

The tree is built from the register clock pins alone, and three edits follow
it in ``flow/cts_post.tcl``. Each edit works on the latest rising arrival at
the slow corner with the wires estimated from placement, and it measures the
arrivals again after every change. The register mean is the mean arrival at
the clock pins of the ``clk`` flip-flops.

12.2 Register leaves
--------------------

A leaf is the cell that drives a group of register clock pins. A leaf whose
registers arrive more than 0.15 ns before the register mean gets a buffer
ahead of it, sg13g2_buf_2, or sg13g2_dlygate4sd1_1 when it is more than
0.12 ns short of the window. This repeats for at most four rounds. A late leaf
is not changed, because each tree level is a single buffer of about 0.12 ns
and the long wires to the late clusters cost more than removing a level would
give back.

These edits work on placement estimates, and the routed tree spreads about
0.1 ns wider than estimated. The timing ECO after detailed routing therefore
balances the leaves once more on the extracted tree (section 12.7): each leaf
whose registers arrive more than 0.26 ns before the latest register at the
slow corner gets a chain of sg13g2_buf_2 ahead of it, one for each 0.13 ns it
is short. The ``clk`` registers must arrive within 0.3 ns of each other.

In the 7.5 ns grade the ECO delays each leaf whose registers arrive more
than 0.24 ns before the latest register, since the leaves that it leaves
alone can come out up to 0.02 ns earlier once their parent nets have lost
load. A leaf whose cell also drives further tree buffers or SRAM clock
buffers gets its chain ahead of its own registers only: the first cell, a
sg13g2_buf_8, takes those register clock pins onto a net of their own, and
the chain's further sg13g2_buf_2 go ahead of it. A chain at such a cell's
input would delay the leaves below it as well, and a leaf that was early
itself would then be delayed twice. A leaf whose cell drives its registers
alone gets its chain of sg13g2_buf_2 ahead of that cell, as in release 1.0.

12.3 SRAM clocks
----------------

The seven SRAM clock pins (``A_CLK``) are taken off the clock net before the
tree is built (``flow/cts_pre.tcl``), so that the tree builder does not
balance them with the registers. After the register leaves are balanced, each
SRAM gets its own sg13g2_buf_16 beside its clock pin. The buffer is fed from
the ungated ``clk`` tree net that brings the pin nearest to 0.45 ns ahead of
the register mean. Such a net must drive no register, must have fewer than 8
loads and must lie within 500 um of the pin, or within 1,000 um when no net
lies nearer. Up to four nets are tried, and
a pin within 0.08 ns of its aim is accepted.

The rule for every SRAM clock pin is the following. At the slow corner it
arrives 0.3 to 0.6 ns before the register mean, and at the fast corner it
arrives before the register mean. The early clock serves the read captures
and the SRAM input hold, and both bind at the slow corner.

In the 7.5 ns grade the timing ECO after detailed routing also checks the
SRAM clock pins on the extracted tree. It estimates the register mean after
the leaf chains of section 12.2 at 0.13 ns a chain cell, and an SRAM whose
clock pin arrives more than 0.55 ns before that mean gets one sg13g2_buf_2
ahead of its clock buffer. The setup and hold repair that follows sees the
later clock.

12.4 axi_clk
------------

Tree buffers (sg13g2_buf_16) are placed between the ``axi_clk`` port and
the root of its tree until the ``axi_clk`` register mean reaches its aim.
Being the core tree's own cell, the padding scales with that tree across
corners, and its strong drive makes its delay depend little on the short
wires between the buffers. Each buffer is legalized before the next
measurement. The padding stops within 0.05 ns of the aim, and the flow stops
when it does not converge in 40 buffers.

The aim is 0.10 ns before the estimated ``clk`` register mean, because the
placement estimate puts the core tree later than the routed extraction does.
With the aim at the mean, a trial routed ``axi_clk`` 0.18 ns after ``clk`` at
the slow corner and 0.06 ns at the fast one.

Before any of these edits, a tree net that the tree builder left with more
than 8 loads is split. Its loads are grouped by position into groups of at
most 8, and each group gets an sg13g2_buf_16 at its centre.

12.5 Targets and report
-----------------------

The routed tree is held to the targets listed below at the slow and the fast
corner. Arrivals are the latest rising arrivals with the extracted
parasitics.

.. table:: Clock targets

   ================ ======================================= =====================================
   Sink group       Slow corner                             Fast corner
   ================ ======================================= =====================================
   clk/register     spread at most 0.3 ns                   spread at most 0.3 ns
   clk/sram         0.3 to 0.6 ns before the clk/register   before the clk/register mean
                    mean
   axi_clk/register mean within 0.15 ns of the clk/register mean within 0.15 ns of the
                    mean                                    clk/register mean
   clk/gate         reported                                reported
   ================ ======================================= =====================================

``scripts/clock_report.sh`` reports the number of sinks, the earliest, mean
and latest arrival and the spread of each group at both corners from the
routed database and the extraction of each corner (section 12.7). It fails when a group misses a target or has
no sink.

12.6 Constraints and repair after the tree
------------------------------------------

The port budgets count from the mean clock arrival at the registers, which
exists only once the tree is built. After the edits above and detailed
placement, the constraints are read again with the built tree, and each port
delay is then referred to the register nearest the mean arrival of its clock.
Before the tree, the budgets count from the ideal clock edge. The flow's
constraints leave ``scan_en`` free, so the shift paths into the scan inputs
get hold repair together with the functional paths.

Timing repair then runs once, on the final tree and constraints, with the
margins listed below. The flow's own repair after the tree builder is
skipped.

.. table:: Repair margins

   =================== ============================= ======================
   Margin              Placement and global routing  After detailed routing
   =================== ============================= ======================
   Hold slack          0.1 ns                        0.05 ns
   Setup slack         0 ns                          0.02 ns
   Slew                20%                           20%
   Capacitance         30%                           30%
   =================== ============================= ======================

The SRAM inputs allow 0.6 ns of slew, which a long net at the slow corner just
misses without the slew margin. Hold buffers can take more than 8 loads, so
the repair of fanout, slew and capacitance runs once more after global
routing, and again after the timing repair on the routed design.

12.7 Parasitics by corner
-------------------------

Sign-off extracts the routed design with the kit flow's OpenRCX rules and
scales the capacitance by corner, to 1.12 times nominal at the slow corner
(maximum RC) and 0.88 times at the fast one (minimum RC). The flow uses the
same corners throughout. The placement and global-routing estimates take
the platform's layer values with the capacitance scaled by corner and the
via resistance of the technology LEF (``flow/parasitics.tcl``). After
detailed routing the design is extracted with the same rules, each corner
reads its scaled copy, early register leaves are delayed (section 12.2), and
the remaining setup, hold and design-rule misses are repaired on that
extraction (``flow/route_post.tcl``). New and resized
cells are placed with every other cell locked, and only the nets on them are
routed again. The final extraction is written per corner as
``6_final_slow.spef`` and ``6_final_fast.spef``, and the flow reports the
worst slack of both modes at both corners from them (``make corners``).
The flow's nominal extraction of route-5 read a worst setup slack of
-0.12 ns, where sign-off read -0.459 ns. The corner copies of the same
extraction read -0.459 ns and a hold slack of -0.085 ns at the fast corner,
exactly as sign-off did.

13. Timing budget
=================

13.1 Pipeline stage
-------------------

Every stage is budgeted at the slow corner. The core period of 8.333 ns, less
0.25 ns of setup uncertainty and about 0.65 ns of flip-flop and scan
overhead, leaves 7.43 ns, and the 5% derate takes this to about 7.0 ns. The
RTL is written for 6.0 ns of logic and wire per stage. The rest covers the
register skew of up to 0.3 ns (section 12.2) and the buffers that placement
adds.

13.2 SRAM reads and inputs
--------------------------

Every read is captured in a register at the macro's own pins with no logic
between. The time left for that wire is the period, less the setup
uncertainty, the derated clock-to-output and about 0.15 ns of setup at the
capture register. The SRAM clock then adds 0.3 to 0.6 ns, 0.45 ns as aimed.
The figures are listed below for the slow corner.

.. table:: Read capture at the slow corner

   ================ ================ ================= ======================
   Macro            Clock-to-output  Left, clock on    Left, clock 0.45 ns
                                     time              early
   ================ ================ ================= ======================
   256x32           5.3 ns           2.4 ns            2.8 ns
   256x48           5.4 ns           2.3 ns            2.7 ns
   512x32           6.5 ns           1.1 ns            1.6 ns
   ================ ================ ================= ======================

The paths into the SRAM inputs lose the same time on setup and gain it on
hold. The SRAM input hold is about 1.05 ns at the slow corner and up to 1.4 ns
with slow clock edges. The early clock covers part of it, and hold repair
with the 0.1 ns margin covers the rest on every SRAM input at both corners,
with about 350 delay cells expected there.

13.3 Stall
----------

The stall has one cycle from the ``advance`` register to every clock gate
enable, every valid bit and the read enables of the seven SRAMs, across the
die. The hold delay cell at each SRAM enable is counted in that cycle. A gate
enable is checked against the gate's own clock pin, which is earlier than the
registers behind it by the delay of the gated tree, so that path has less
than a full stage. The stall paths from ``advance`` and from the
``pix_out_ready`` port register must show positive setup and hold slack at
the slow and the fast corner after routing, with no timing exception.

13.4 Bisection step
-------------------

One bisection step holds a multiplexer on the previous decision, two
candidate additions, the rounding and a three-operand addition per channel,
then the range test and a three-input AND. Each decision and the per-pixel
knee, gain and chroma factor are duplicated into enough copies that no net
has more than 8 loads. The one buffer level that remains, about 0.25 ns, is
counted in the step.

13.5 Ports
----------

Each port budget counts from the mean clock arrival at the registers of its
clock, so the insertion delay of the tree is not charged to the port, but the
skew of the port register from the mean is. Every input is driven by
sg13g2_buf_2 and every output is loaded with 20 fF. The time left inside the
block is the period less the setup uncertainty and the external delay of
ijssel-hlr Interface, section 3. It is listed below before the 5% derate.

.. table:: Time inside the block in functional mode

   ======================================= ========= ===========
   Ports                                   Clock     Inside (ns)
   ======================================= ========= ===========
   Pixel input, ``pix_in_ready``           clk       4.78
   Pixel output                            clk       4.28
   ``pix_out_ready``                       clk       3.88
   Pass-through, in and out                clk       3.48
   AXI4-Lite                               axi_clk   8.67
   Other ports                             clk       6.42
   Other ports                             axi_clk   12.83
   ======================================= ========= ===========

The pass-through budget assumes the first stage by the south pins and the
second by the north pins, so that the crossing of the die falls on the full
cycle between them and each port path has only a short wire.

13.6 Paths between the clocks
------------------------------

A path from ``axi_clk`` to ``clk`` is captured at the ``clk`` edge in the
middle of the ``axi_clk`` period, so it has one core period less the 0.5 ns of
uncertainty between the clocks. Each such path runs from a register of the
AXI front end to a request register of the register block with no logic
between them (section 3.1). Its hold check is at the common edge, against the
same 0.5 ns of uncertainty, so each of these paths carries hold delay cells
of at least 0.5 ns plus the register hold time at the fast corner. The paths
from the response registers into the AXI front end are checked likewise.

14. Scan
========

14.1 Insertion
--------------

Every flip-flop is replaced by its scan twin (sg13g2_sdfrbp or
sg13g2_sdfrbpq) after the floorplan and ahead of the power grid, and the scan
enable of each is connected to ``scan_en``. The replacement runs at that
point because it fails on this kit once the grid exists. The clock gates are
not replaced, and their test enable is driven by ``scan_en`` in the RTL, so
every gate is open during shift. In scan mode (``scan_mode`` = 1) both reset synchronizers are
bypassed (section 3.2).

14.2 Chains
-----------

``flow/scan_stitch.tcl`` stitches the chains after the first global
placement, by clock domain and by location. The clock of each flip-flop is
traced back through buffers and clock gates to its port, and a flip-flop on
any other source stops the flow. The chains are listed below.

.. table:: Scan chains

   ======= ========= =========== =========== =================================
   Chain   Clock     Input       Output      Flip-flops
   ======= ========= =========== =========== =================================
   0 to 6  clk       scan_in[n]  scan_out[n] clk flip-flops in 7 vertical
                                             stripes of equal count, west to
                                             east
   7       axi_clk   scan_in[7]  scan_out[7] every axi_clk flip-flop
   ======= ========= =========== =========== =================================

Within its stripe a chain runs up the west half and down the east half, so it
starts and ends at the south edge, where the scan pins are. No chain crosses
between the clocks, so no lockup latch is needed. A chain never ends on the
first or second stage of a reset synchronizer, because the scan output would
load that stage in functional mode too. The last flip-flop is exchanged with
the nearest earlier one that is not a synchronizer stage. The chain lengths
follow from the placement and are written to ``scan_chains.rpt`` among the
flow's reports.

14.3 Modes and constraints
--------------------------

Scan shift runs at 25 MHz with both clocks at 40 ns in phase, ``scan_en`` = 1
and ``scan_mode`` = 1. The resets are held released during shift, as
they act directly from their ports. In functional mode ``scan_en`` and
``scan_mode`` are held at 0. The scan ports have 20% of the period of their
clock in both modes. ``scan_en``, ``scan_mode`` and chains 0 to 6 count from
``clk``, and chain 7 from ``axi_clk``. Because the chains exist only in the
layout, sign-off compares the layout with the RTL in functional mode, with
``scan_en`` and ``scan_mode`` held at 0 and the scan outputs left out.

14.4 Shift test
---------------

``scripts/scan_shift.sh`` simulates every chain on the routed netlist in
Icarus with four-state logic, at the 40 ns shift period. It shifts 32 zeros,
32 ones and 256 random bits beyond the longest chain, traces each chain's
length from the database, and fails when any bit at a scan output after the
chain's length differs from the bit shifted in or is unknown.
