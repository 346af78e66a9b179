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
period, with no synchronizer. A signal that crosses from ``clk`` to
``axi_clk`` is held for at least two core cycles.

3.2 Resets
----------

Each reset is synchronized in its own clock domain by a two-stage
synchronizer that synchronizes assertion as well as release. The first
synchronized stage clears the port handshake registers (``pix_in_ready``,
``pix_out_valid``, ``fs_out_valid``, the AXI ready and valid outputs) and the
registers that pass requests and responses between the two clocks. These are
cleared synchronously. One cycle later a third stage resets the rest of the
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
   rst_n       8 clk cycles     ``pix_in_ready``, ``pix_out_valid`` and ``fs_out_valid``
                                are low from the third rising edge after ``rst_n`` falls
                                until after release. Pixels in flight are dropped.
                                Statistics of the current frame are discarded, and no
                                knee pass runs at the end of the first frame after
                                release. The
                                upsampler returns to the full-scale knee (section 4.4).
                                Registers return to their reset values. SRAM contents are
                                kept. An AXI access to any register or curve while the
                                core is in reset completes with SLVERR, including one in
                                flight when the reset asserts.
   axi_rst_n   8 axi_clk cycles The AXI outputs are cleared and any transaction in flight
                                is dropped without a response. The register block cancels
                                an access that waits for its SRAM and ignores the
                                completion of one already issued, so no response of an
                                earlier transaction reaches a later one. Pixels flow on
                                with the current settings.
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

   Pk = min(65535, Yb + (Mb >> 1))                               u16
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
pass. ``BISECT_STEPS`` is 8, so s has a
resolution of 1/128.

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

.. table:: Pipeline stages with BISECT_STEPS = 8

   ================================================ ======== ==========
   Stage group                                      Cycles   Registers
   ================================================ ======== ==========
   Input register                                   1        P0
   Opponent transform                               2        P1, P2
   Rolloff, excess times gain                       2        P3, P4
   Rolloff, curve address, read and capture         2        P5, P6
   Rolloff, level and chroma factor, rounding       2        P7, P8
   Bisection                                        N        P9 .. P16
   Inverse transform and saturation                 1        P17
   Encoder, segment index                           1        P18
   Encoder, read and capture                        2        P19, P20
   Encoder, interpolation, rounding, saturation     2        P21, P22
   Output register                                  1        output buffer
   ================================================ ======== ==========

With ``pix_out_ready`` held high, a pixel accepted at a rising edge of ``clk``
is transferred at the output exactly 16 + N = 24 edges later. The limit is
22 + N cycles. The upsampler works in parallel with the opponent transform
and delivers K and G with the pixel at P2. The statistics unit takes Y, Co
and Cg at P2.

``pix_out_ready`` is registered at the port. The output buffer holds up to
three pixels. ``advance`` is loaded from the registered ready and the buffer
count, and is high when the buffer will hold at most one pixel after the
pending push. With ready held high the block passes one pixel per cycle.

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
that has completed (its B response is sent) is seen by every pixel read of
that curve issued after it. The knee table and the statistics banks are not
accessible over AXI.

7. Register map
===============

The AXI4-Lite slave decodes a 15-bit byte address. Accesses are 32 bits wide
and must be word aligned. ``WSTRB`` selects the bytes written, in registers
and in curves alike. An access to an unmapped or unaligned address, or any
access while the core is in reset, completes with SLVERR, writes nothing and
reads zero. The slave handles one transaction at a time. When a write address
and data and a read address are all pending at one edge, the write is taken
first.

.. table:: Register map

   ============== ================ ====== ============ ================================
   Address        Name             Access Reset        Function
   ============== ================ ====== ============ ================================
   0x0000         ID               RO     0x484C5208   0x484C52 and BISECT_STEPS
   0x0004         CTRL             RW     0x00000001   Bit 0 PASS_EN
   0x0008         STATUS           RO/W1C 0x00000000   Bit 0 GEOM_ERR (W1C),
                                                       bit 1 PASS_BUSY, bit 2 PASS_DONE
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
pass completes and stays set until reset. ``PASS_BUSY`` is high from the end of
a frame whose pass will run until the pass ends. ``FRAME_SIZE`` and
``FRAME_COUNT`` change when a pixel with ``pix_in_eof`` leaves the statistics
unit. Register writes to ``LIMIT_*`` take effect for pixels that enter the
bisection after the write completes, and curves and limits are meant to be
written in blanking.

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
pass-through has no handshake and is never stalled. ``fs_out_valid`` is low
while the core is in reset and for the first two edges after release.
