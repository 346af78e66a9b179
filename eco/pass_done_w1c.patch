diff --git a/model/hlr_model.py b/model/hlr_model.py
index 26e331b..851c995 100644
--- a/model/hlr_model.py
+++ b/model/hlr_model.py
@@ -467,6 +467,8 @@ class HlrModel:
         if address == STATUS:
             if data & mask & 1:
                 self.geometry_error_flag = False
+            if data & mask & 0x4:
+                self.pass_done = False
             return "OKAY"
         if address in READ_ONLY:
             return "OKAY"
diff --git a/model/test_model.py b/model/test_model.py
index 7989eb4..7caa4ee 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -251,6 +251,23 @@ def test_geometry_errors():
     assert not model.frames[-1].pass_loaded
 
 
+def test_pass_done_clear():
+    model = loaded_model()
+    model.stream(flat_frame(64, 64))
+    model.stream(flat_frame(64, 64))
+    assert model.frames[1].pass_ran
+    assert model.read(hm.STATUS)[0] & 4
+    # Writing 0, or 1 with byte strobe 0 low, leaves PASS_DONE
+    model.write(hm.STATUS, 0)
+    model.write(hm.STATUS, 4, strobe=0xE)
+    assert model.read(hm.STATUS)[0] & 4
+    # Writing 1 clears it, and the next pass sets it again
+    assert model.write(hm.STATUS, 4) == "OKAY"
+    assert model.read(hm.STATUS)[0] & 4 == 0
+    model.stream(flat_frame(64, 64))
+    assert model.frames[2].pass_ran and model.read(hm.STATUS)[0] & 4
+
+
 def test_pass_disabled():
     model = loaded_model(**{})
     model.write(hm.CTRL, 0)
diff --git a/rtl/hlr_knee.sv b/rtl/hlr_knee.sv
index 15fd407..501246e 100644
--- a/rtl/hlr_knee.sv
+++ b/rtl/hlr_knee.sv
@@ -13,7 +13,7 @@ module hlr_knee (
   input  logic [15:0] blend,
   input  logic [15:0] smooth,
   output logic        pass_busy,
-  output logic        pass_done,
+  output logic        pass_done,     // high for one cycle as each pass completes
 
   // Frame report from the statistics
   input  logic        frame_end,
@@ -157,6 +157,7 @@ module hlr_knee (
       fetch_start  <= 1'b0;
     end else begin
       fetch_start <= 1'b0;
+      pass_done   <= 1'b0;
       case (state)
         PASS_IDLE: begin
           if (frame_end) begin
@@ -222,7 +223,7 @@ module hlr_knee (
         PASS_FETCH: begin
           if (frame_release) begin
             pass_busy <= 1'b0;
-            pass_done <= pass_done | pass_ran;
+            pass_done <= pass_ran;
             state     <= PASS_IDLE;
           end
         end
diff --git a/rtl/hlr_regs.sv b/rtl/hlr_regs.sv
index 78a8418..f84970e 100644
--- a/rtl/hlr_regs.sv
+++ b/rtl/hlr_regs.sv
@@ -205,11 +205,15 @@ module hlr_regs (
   logic        geom_err_flag;
   logic        pass_done_flag;
   logic        geom_err_clear;
+  logic        pass_done_clear;
   logic [31:0] frame_count;
 
   // Write one to clear
-  assign geom_err_clear = register_write & (register_index == INDEX_STATUS)
-                        & access_strobe[0] & access_write_data[0];
+  logic        status_write;
+
+  assign status_write    = register_write & (register_index == INDEX_STATUS) & access_strobe[0];
+  assign geom_err_clear  = status_write & access_write_data[0];
+  assign pass_done_clear = status_write & access_write_data[2];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -223,8 +227,11 @@ module hlr_regs (
       end else if (geom_err_clear) begin
         geom_err_flag <= 1'b0;
       end
+      // A completing pass wins over a clear in the same cycle
       if (pass_done) begin
         pass_done_flag <= 1'b1;
+      end else if (pass_done_clear) begin
+        pass_done_flag <= 1'b0;
       end
       if (frame_counted) begin
         frame_count <= frame_count + 32'd1;
diff --git a/tb/hlr_tb_pixel_source.sv b/tb/hlr_tb_pixel_source.sv
index e9c3d31..0a0a24c 100644
--- a/tb/hlr_tb_pixel_source.sv
+++ b/tb/hlr_tb_pixel_source.sv
@@ -63,6 +63,7 @@ module hlr_tb_pixel_source
   int           random_width    = 128;
   bit           strip_eof       = 1'b0;
   bit           random_frame_end = 1'b0;
+  int           eof_gap         = 0;
 
   bit           active          = 1'b0;
   bit           holding         = 1'b0;
@@ -72,6 +73,7 @@ module hlr_tb_pixel_source
   int           line_blank_left = 0;
   int           raster_phase    = 0;
   int           frame_number    = 0;
+  int           eof_wait        = 0;
 
   longint       edge_count      = 0;
   int           accepted        = 0;
@@ -166,6 +168,7 @@ module hlr_tb_pixel_source
     gate_closed     = 1'b0;
     raster_phase    = 0;
     frame_number    = 0;
+    eof_wait        = 0;
     for (int f = 0; f < case_frames; f++) if (frame_last[f] < first) frame_number = f + 1;
     active          = 1'b1;
   endtask
@@ -197,6 +200,12 @@ module hlr_tb_pixel_source
     return pixel;
   endfunction
 
+  function automatic bit ends_frame(input int index);
+    if (strip_eof) return 1'b0;
+    if (source_kind == SOURCE_CASE) return frames_mem[index][49];
+    return random_frame_end && index == stream_end - 1;
+  endfunction
+
   function automatic bit present_now();
     case (gap_mode)
       GAP_RANDOM: return $urandom_range(99, 0) >= gap_percent;
@@ -268,6 +277,7 @@ module hlr_tb_pixel_source
       accepted = accepted + 1;
       if (offered[48] && gap_mode == GAP_RASTER) line_blank_left = line_blank;
       if (offered[49]) begin
+        eof_wait      = 0;
         eofs_accepted = eofs_accepted + 1;
         last_eof_edge = edge_count + 1;
         case (blank_mode)
@@ -308,6 +318,8 @@ module hlr_tb_pixel_source
       end else if (gate_closed) begin
       end else if (line_blank_left > 0) begin
         line_blank_left--;
+      end else if (eof_wait < eof_gap && ends_frame(position)) begin
+        eof_wait++;
       end else if (present_now()) begin
         offered = pixel_at(position);
         holding = 1'b1;
diff --git a/tb/hlr_tb_pkg.sv b/tb/hlr_tb_pkg.sv
index 16d303e..8431e6a 100644
--- a/tb/hlr_tb_pkg.sv
+++ b/tb/hlr_tb_pkg.sv
@@ -37,6 +37,7 @@ package hlr_tb_pkg;
   localparam logic [14:0] ADDR_ENC_B       = 15'h4000;
 
   localparam logic [23:0] ID_CODE          = 24'h484C52;
+  localparam logic [31:0] ID_VALUE         = 32'h484C_5206;
 
   localparam logic [1:0]  RESP_OKAY        = 2'b00;
   localparam logic [1:0]  RESP_SLVERR      = 2'b10;
@@ -48,7 +49,7 @@ package hlr_tb_pkg;
   // Register index from address 0x00 to 0x2C
   function automatic logic [31:0] register_reset(input int index);
     case (index)
-      0:       return {ID_CODE, 8'd8};
+      0:       return ID_VALUE;
       1:       return 32'h0000_0001;
       4:       return 32'h0000_C000;
       5:       return 32'h0000_4000;
diff --git a/tb/ijssel_hlr_tb.sv b/tb/ijssel_hlr_tb.sv
index e7f5ff3..8339e1f 100644
--- a/tb/ijssel_hlr_tb.sv
+++ b/tb/ijssel_hlr_tb.sv
@@ -297,6 +297,40 @@ module ijssel_hlr_tb;
     end
   end
 
+  // ---------------------------------------------------------------
+  // Port event edges
+  // ---------------------------------------------------------------
+
+  // Edges are numbered as cycle_count after them. An AXI address transfers
+  // at an axi_clk edge, which is a clk edge whose previous falling clk edge
+  // saw axi_clk low.
+  logic   ready_sample     = 1'b0;
+  logic   write_sample     = 1'b0;
+  logic   read_sample      = 1'b0;
+  logic   axi_edge_next    = 1'b0;
+  longint write_edge       = 0;
+  longint read_edge        = 0;
+  longint hold_start_edge  = 0;
+  longint hold_end_edge    = 0;
+
+  always @(negedge clk) begin
+    ready_sample  <= pix_in_ready;
+    write_sample  <= s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
+    read_sample   <= s_axi_arvalid && s_axi_arready;
+    axi_edge_next <= !axi_clk;
+  end
+
+  // Write and read transfers, and the first ready edge after an accepted
+  // end of frame
+  always @(posedge clk) begin
+    if (axi_edge_next && write_sample) write_edge <= cycle_count + 1;
+    if (axi_edge_next && read_sample) read_edge <= cycle_count + 1;
+    if (ready_sample && hold_start_edge != u_source.last_eof_edge && cycle_count + 1 > u_source.last_eof_edge) begin
+      hold_start_edge <= u_source.last_eof_edge;
+      hold_end_edge   <= cycle_count + 1;
+    end
+  end
+
   // ---------------------------------------------------------------
   // Timing tasks
   // ---------------------------------------------------------------
@@ -733,9 +767,10 @@ module ijssel_hlr_tb;
     logic [14:0]  holes     [$];
     logic [14:0]  unaligned [$];
 
-    watchdog_limit = 130000;
+    watchdog_limit = 260000;
     begin_run();
     load_case("encoder");
+    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY, "ID");
 
     // Reset values
     for (int i = 0; i < 12; i++) read_image(15'(4 * i), "reset value");
@@ -885,6 +920,8 @@ module ijssel_hlr_tb;
     write_expect(ADDR_STATUS, 32'h1, 4'h1, 0, RESP_OKAY, "STATUS write 1");
     read_value(ADDR_STATUS, data, response);
     if (data[STATUS_GEOM_ERR]) fail("STATUS.GEOM_ERR not cleared by writing 1");
+
+    test_pass_done();
     finish_run();
   endtask
 
@@ -968,6 +1005,219 @@ module ijssel_hlr_tb;
     u_checker.set_ready(READY_HIGH, 100);
   endtask
 
+  // ---------------------------------------------------------------
+  // PASS_DONE write-1-to-clear
+  // ---------------------------------------------------------------
+
+  // A 64 x 64 frame of random pixels that starts at an axi_clk edge, with
+  // `shift` idle cycles before its last pixel
+  task automatic send_frame(input int shift, output longint eof_edge);
+    int eofs_mark;
+    u_source.finish();
+    eofs_mark = u_source.eofs_accepted;
+    @(posedge axi_clk);
+    u_source.eof_gap          = shift;
+    u_source.random_width     = 64;
+    u_source.random_frame_end = 1'b1;
+    u_source.start(SOURCE_RANDOM, 0, 4096, EXPECT_FLAGS, GAP_NONE, 0, BLANK_ZERO);
+    wait (u_source.eofs_accepted > eofs_mark);
+    eof_edge = u_source.last_eof_edge;
+  endtask
+
+  // PASS_DONE is set at the first edge after the hold at which pix_in_ready
+  // is high
+  task automatic wait_pass_end(input longint eof_edge, output longint set_edge);
+    wait (hold_start_edge == eof_edge);
+    set_edge = hold_end_edge;
+  endtask
+
+  task automatic expect_status(input bit done, input string what);
+    logic [31:0] status;
+    logic [1:0]  response;
+    logic [31:0] expected;
+    expected = 32'(done) << STATUS_PASS_DONE;
+    read_value(ADDR_STATUS, status, response);
+    if (response != RESP_OKAY || status != expected)
+      fail($sformatf("%s: STATUS reads %h response %b, expected %h", what, status, response, expected));
+  endtask
+
+  task automatic test_pass_done();
+    longint      eof_edge;
+    longint      set_edge;
+    longint      pass_length [2];
+    int          axi_parity;
+    int          meetings;
+    bit          done_now;
+    longint      read_launch;
+    longint      read_lead;
+    int          both_low_samples;
+    int          set_samples;
+
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 0, RESP_OKAY, "PASS_EN");
+
+    // Set by a pass, left by writes of 0 or without WSTRB[0], cleared by 1
+    send_frame(0, eof_edge);
+    wait_pass_end(eof_edge, set_edge);
+    expect_status(1'b1, "PASS_DONE after a pass");
+    write_expect(ADDR_STATUS, 32'h0, 4'hF, 0, RESP_OKAY, "STATUS write 0");
+    expect_status(1'b1, "PASS_DONE after writing 0");
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFB, 4'hF, 0, RESP_OKAY, "STATUS write 0 to bit 2 only");
+    expect_status(1'b1, "PASS_DONE after writing 0 to bit 2 and 1 elsewhere");
+    write_expect(ADDR_STATUS, 32'h4, 4'hE, 0, RESP_OKAY, "STATUS write 1 without WSTRB[0]");
+    expect_status(1'b1, "PASS_DONE after writing 1 with WSTRB[0] low");
+    write_expect(ADDR_STATUS, 32'h4, 4'h1, 0, RESP_OKAY, "STATUS write 1");
+    expect_status(1'b0, "PASS_DONE after writing 1");
+
+    // Pass length from the eof edge to the set edge, for both frame ends
+    for (int shift = 0; shift < 2; shift++) begin
+      send_frame(shift, eof_edge);
+      wait_pass_end(eof_edge, set_edge);
+      pass_length[shift] = set_edge - eof_edge;
+      expect_status(1'b1, "PASS_DONE after a pass that follows a clear");
+      note($sformatf("PASS_DONE set %0d edges after the eof edge, shift %0d", pass_length[shift], shift));
+    end
+    @(posedge axi_clk);
+    #(period_ns / 8.0);
+    axi_parity = int'(cycle_count % 2);
+
+    // Clearing write swept across the completing edge. Each point starts
+    // with PASS_DONE set. A clear that takes effect before the set edge is
+    // followed by the set, and at the set edge the set wins, so both read
+    // 1. A clear after the set edge reads 0.
+    meetings = 0;
+    done_now = 1'b1;
+    for (int shift = 0; shift < 2; shift++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        longint      predicted;
+        longint      target;
+        longint      launch;
+        longint      effect_edge;
+        longint      delta;
+        bit          ok;
+        logic [31:0] status;
+        logic [31:0] expected;
+        logic [1:0]  response;
+
+        if (!done_now) begin
+          send_frame(0, eof_edge);
+          wait_pass_end(eof_edge, set_edge);
+          expect_status(1'b1, "PASS_DONE set again before a sweep point");
+        end
+
+        // The master drives after the launch edge, the slave takes the
+        // write four clk edges later, and it acts two edges after that
+        send_frame(shift, eof_edge);
+        predicted = eof_edge + pass_length[shift];
+        target    = predicted - ((predicted - longint'(axi_parity)) % 2) + 2 * offset;
+        launch    = target - 6;
+        if (launch <= cycle_count + 1) begin
+          fail($sformatf("PASS_DONE sweep: pass of %0d edges too short to place the write", pass_length[shift]));
+          break;
+        end
+        while (cycle_count < launch) begin
+          @(posedge axi_clk);
+          #(period_ns / 8.0);
+        end
+        u_axi.issue(0, ADDR_STATUS, 32'h4, 4'h1, '0, 0, 4000);
+        u_axi.complete(ok);
+        if (!ok || u_axi.result_bresp != RESP_OKAY)
+          fail($sformatf("PASS_DONE sweep: clearing write answered %b", u_axi.result_bresp));
+        wait_pass_end(eof_edge, set_edge);
+        effect_edge = write_edge + 2;
+        delta       = effect_edge - set_edge;
+        expected    = (delta <= 0) ? 32'h4 : 32'h0;
+
+        read_value(ADDR_STATUS, status, response);
+        note($sformatf("PASS_DONE sweep: offset %0d axi_clk, shift %0d, write at edge %0d, set at edge %0d, reads %0d",
+                       offset, shift, effect_edge, set_edge, status[STATUS_PASS_DONE]));
+        if (response != RESP_OKAY || status != expected)
+          fail($sformatf("PASS_DONE sweep: offset %0d, shift %0d, write %0d edges from the set: STATUS %h, expected %h",
+                         offset, shift, delta, status, expected));
+        if (delta == 0) begin
+          meetings++;
+          note($sformatf("PASS_DONE meet: offset %0d axi_clk, shift %0d, write takes effect at the completing edge %0d",
+                         offset, shift, set_edge));
+        end
+        done_now = status[STATUS_PASS_DONE];
+      end
+    end
+    if (meetings == 0) fail("PASS_DONE sweep: no clearing write met a completing pass");
+
+    // Read lead from launch to address transfer
+    write_expect(ADDR_STATUS, 32'h4, 4'h1, 0, RESP_OKAY, "PASS_DONE clear before the read sweep");
+    @(posedge axi_clk);
+    #(period_ns / 8.0);
+    read_launch = cycle_count;
+    expect_status(1'b0, "PASS_DONE before the read sweep");
+    read_lead = read_edge - read_launch;
+    if (read_lead < 2) fail($sformatf("PASS_DONE read sweep: address transfer %0d edges after launch", read_lead));
+
+    // STATUS read swept across the end of a pass. A read samples at the clk
+    // edge after its address transfer, which is never an axi_clk edge, so
+    // the two frame ends reach both sides of the set edge. PASS_BUSY falls
+    // one edge before PASS_DONE is set, so bits 2:0 read 010, then 000 at
+    // exactly one sample edge, then 100.
+    both_low_samples = 0;
+    set_samples      = 0;
+    for (int shift = 0; shift < 2; shift++) begin
+      for (int offset = -2; offset <= 1; offset++) begin
+        longint      predicted;
+        longint      address_edge;
+        longint      launch;
+        longint      sample_edge;
+        longint      delta;
+        bit          ok;
+        logic [31:0] status;
+        logic [31:0] expected;
+
+        send_frame(shift, eof_edge);
+        predicted    = eof_edge + pass_length[shift];
+        address_edge = predicted - 1 - ((predicted - 1 - longint'(axi_parity)) % 2) + 2 * offset;
+        launch       = address_edge - read_lead;
+        if (launch <= cycle_count + 1) begin
+          fail($sformatf("PASS_DONE read sweep: pass of %0d edges too short to place the read", pass_length[shift]));
+          break;
+        end
+        while (cycle_count < launch) begin
+          @(posedge axi_clk);
+          #(period_ns / 8.0);
+        end
+        u_axi.issue(1, '0, '0, '0, ADDR_STATUS, 0, 4000);
+        u_axi.complete(ok);
+        status = u_axi.result_rdata;
+        if (!ok || u_axi.result_rresp != RESP_OKAY)
+          fail($sformatf("PASS_DONE read sweep: STATUS read answered %b", u_axi.result_rresp));
+        wait_pass_end(eof_edge, set_edge);
+        sample_edge = read_edge + 1;
+        delta       = sample_edge - set_edge;
+        if (delta <= -2)
+          expected = 32'h2;
+        else if (delta == -1)
+          expected = 32'h0;
+        else
+          expected = 32'h4;
+
+        note($sformatf("PASS_DONE read sweep: offset %0d axi_clk, shift %0d, address at edge %0d, sample at edge %0d, set at edge %0d, reads %03b",
+                       offset, shift, read_edge, sample_edge, set_edge, status[2:0]));
+        if (status != expected)
+          fail($sformatf("PASS_DONE read sweep: offset %0d, shift %0d, sample %0d edges from the set: STATUS %h, expected %h",
+                         offset, shift, delta, status, expected));
+        if (delta == -1) both_low_samples++;
+        if (delta == 0) set_samples++;
+
+        // A set after the sample is seen by the next read
+        expect_status(1'b1, "PASS_DONE on the read after a sweep point");
+        write_expect(ADDR_STATUS, 32'h4, 4'h1, 0, RESP_OKAY, "PASS_DONE clear after a sweep point");
+      end
+    end
+    if (both_low_samples == 0) fail("PASS_DONE read sweep: no read sampled the edge between PASS_BUSY falling and the set");
+    if (set_samples == 0) fail("PASS_DONE read sweep: no read sampled the edge at which PASS_DONE is set");
+
+    u_source.eof_gap          = 0;
+    u_source.random_frame_end = 1'b0;
+    drain(20000);
+  endtask
+
   // ===============================================================
   // reset_core: rst_n in mid-traffic, accesses around it, restart
   // ===============================================================
@@ -986,6 +1236,7 @@ module ijssel_hlr_tb;
     int          width;
     int          height;
     bit          legal;
+    longint      set_edge;
 
     watchdog_limit = 200000;
     begin_run();
@@ -1076,9 +1327,15 @@ module ijssel_hlr_tb;
       wait_position(frame_first(2) + 5);
       frame_geometry(1, width, height, legal);
       check_pass_status(register_image[1][0] && legal, 1'b0, "after the pass of frame 1");
+      write_expect(ADDR_STATUS, 32'h4, 4'h1, 0, RESP_OKAY, "PASS_DONE clear");
+      check_pass_status(1'b0, 1'b0, "after PASS_DONE is cleared in frame 2");
     end
     drain(100000);
     frame_geometry(u_source.case_frames - 1, width, height, legal);
+    if (u_source.case_frames > 2) begin
+      wait_pass_end(u_source.last_eof_edge, set_edge);
+      check_pass_status(register_image[1][0] && legal, 1'b0, "after the pass of the last frame");
+    end
     read_expect(ADDR_FRAME_COUNT, u_source.case_frames, RESP_OKAY, "FRAME_COUNT after a restart");
     if (legal) read_expect(ADDR_FRAME_SIZE, (height << 16) | width, RESP_OKAY, "FRAME_SIZE after a restart");
     finish_run();
@@ -1515,6 +1772,11 @@ module ijssel_hlr_tb;
       if (pass_expected && f + 1 < u_source.case_frames) begin
         wait_position(frame_first(f + 1) + 1);
         check_pass_status(1'b1, 1'b0, $sformatf("next frame after the pass of frame %0d", f));
+
+        // Cleared here, so the next frame's read shows only its own pass
+        write_expect(ADDR_STATUS, 32'h4, 4'h1, 0, RESP_OKAY, "PASS_DONE clear");
+        check_pass_status(1'b0, 1'b0, $sformatf("PASS_DONE cleared in the frame after frame %0d", f));
+        done_so_far = 1'b0;
       end
     end
     drain(100000);
