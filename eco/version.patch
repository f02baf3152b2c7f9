diff --git a/rtl/mxu_host_ahb.sv b/rtl/mxu_host_ahb.sv
index df6238a..7e2ceaf 100644
--- a/rtl/mxu_host_ahb.sv
+++ b/rtl/mxu_host_ahb.sv
@@ -34,6 +34,7 @@ module mxu_host_ahb
 );
 
   localparam logic [31:0] ID_VALUE = 32'h484D_5855;
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0103;
 
   // register index, address bits 5:2
   localparam logic [3:0] INDEX_ID = 4'd0;
@@ -41,6 +42,7 @@ module mxu_host_ahb
   localparam logic [3:0] INDEX_STATUS = 4'd2;
   localparam logic [3:0] INDEX_FAULT_COUNT = 4'd3;
   localparam logic [3:0] INDEX_FAULT_GROUP = 4'd4;
+  localparam logic [3:0] INDEX_VERSION = 4'd5;
   localparam logic [3:0] INDEX_WINDOW = 4'd8;
   localparam logic [3:0] INDEX_WORDS = 4'd9;
   localparam logic [3:0] INDEX_WIDTH = 4'd10;
@@ -62,8 +64,8 @@ module mxu_host_ahb
   // address decode
   assign index = ahb_haddr[5:2];
   assign core_side = (index >= INDEX_CTRL) & (index <= INDEX_FAULT_GROUP);
-  assign fabric_side = (index == INDEX_ID) | ((index >= INDEX_WINDOW) & (index <= INDEX_SHIFT));
-  assign read_only = (index == INDEX_ID) | ((index >= INDEX_STATUS) & (index <= INDEX_FAULT_GROUP));
+  assign fabric_side = (index == INDEX_ID) | (index == INDEX_VERSION) | ((index >= INDEX_WINDOW) & (index <= INDEX_SHIFT));
+  assign read_only = (index == INDEX_ID) | (index == INDEX_VERSION) | ((index >= INDEX_STATUS) & (index <= INDEX_FAULT_GROUP));
   assign mapped = (ahb_haddr[AHB_ADDR_WIDTH-1:6] == '0) & (ahb_haddr[1:0] == 2'b00) & (core_side | fabric_side);
 
   // a new transfer is taken only at the end of a data phase of this slave
@@ -88,6 +90,7 @@ module mxu_host_ahb
       INDEX_STATUS:      read_word = status_word;
       INDEX_FAULT_COUNT: read_word = fault_count_word;
       INDEX_FAULT_GROUP: read_word = fault_group_word;
+      INDEX_VERSION:     read_word = VERSION_VALUE;
       INDEX_WINDOW:      read_word = window_word;
       INDEX_WORDS:       read_word = words_word;
       INDEX_WIDTH:       read_word = width_word;
diff --git a/tb/mxu_tb.sv b/tb/mxu_tb.sv
index b926a7b..63c823d 100644
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -449,6 +449,7 @@ module mxu_tb;
       end
     join
     access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
+    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
     wait_loads(40);
     if (core.last_accept_cycle - released > 20)
       fail($sformatf("first load beat after reset accepted %0d cycles after release", core.last_accept_cycle - released));
@@ -739,7 +740,10 @@ module mxu_tb;
           transfers.push_back(new_transfer(1, written, $urandom()));
         end
       end else if (core_reset) begin
-        transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
+        if (choice < 9)
+          transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
+        else
+          transfers.push_back(new_transfer(0, VERSION, 0));
       end else begin
         if (choice < 5)
           transfers.push_back(new_transfer(0, written, 0));
@@ -748,7 +752,7 @@ module mxu_tb;
         else if (choice < 9)
           transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
         else
-          transfers.push_back(new_transfer(0, ID, 0));
+          transfers.push_back(new_transfer(0, $urandom_range(1) ? VERSION : ID, 0));
       end
     end
 
@@ -820,6 +824,8 @@ module mxu_tb;
         expected = model[index];
       else if (transfers[t].address == ID)
         expected = ID_VALUE;
+      else if (transfers[t].address == VERSION)
+        expected = VERSION_VALUE;
       else if (core_reset && transfers[t].sampled > last_edge)
         expected = 0;
       else
@@ -877,7 +883,8 @@ module mxu_tb;
 
   task automatic test_registers();
     bit [31:0] value [5];
-    bit [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    bit [11:0] unmapped [10] = '{12'h03C, 12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h054,
+                                 12'h414};
     bit [2:0] sizes [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
     layer_t legal [8] = '{
       '{window: 1, words: 1, width: 4, height: 256, shift: 0},
@@ -912,6 +919,7 @@ module mxu_tb;
 
     // reset values
     expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
+    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
     expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
     check_configuration_reset();
     expect_read(STATUS, 32'hFFFF_0007, 32'h0);
@@ -928,10 +936,13 @@ module mxu_tb;
 
     // read-only registers
     expect_write(ID, $urandom(), 1);
+    expect_write(VERSION, $urandom(), 1);
+    expect_write(VERSION, 32'h0, 1);
     expect_write(STATUS, 32'hFFFF_FFFF, 1);
     expect_write(FAULT_COUNT, 32'hFFFF, 1);
     expect_write(FAULT_GROUP, 32'h7_FFFF, 1);
     expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
+    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
     expect_read(STATUS, 32'hFFFF_0007, 32'h0);
     expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
     expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);
@@ -951,6 +962,21 @@ module mxu_tb;
     end
     expect_read(CFG_WIDTH, FIELD[2], value[2]);
 
+    // VERSION at every size but a word and at each misaligned address
+    foreach (sizes[i]) begin
+      ahb.access(0, VERSION, sizes[i], 32'h0, data, error);
+      if (!error)
+        fail($sformatf("read of VERSION with hsize %0d answered OKAY with %h", sizes[i], data));
+      ahb.access(1, VERSION, sizes[i], $urandom(), data, error);
+      if (!error)
+        fail($sformatf("write of VERSION with hsize %0d answered OKAY", sizes[i]));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_error_read(VERSION + 12'(offset));
+      expect_write(VERSION + 12'(offset), $urandom(), 1);
+    end
+    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
+
     // unmapped addresses
     foreach (unmapped[i]) begin
       expect_error_read(unmapped[i]);
@@ -1380,6 +1406,7 @@ module mxu_tb;
         expect_read(CFG_WIDTH, 32'h7FF, 32'(configured_width));
         expect_error_read(STATUS);
         expect_error_read(FAULT_COUNT);
+        expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
         expect_error_read(FAULT_GROUP);
         expect_write(CTRL, 32'h1, 1);
         expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
@@ -1440,6 +1467,7 @@ module mxu_tb;
         @(negedge fab_rst_n);
         wait_fab(3);
         expect_error_read(CFG_WIDTH);
+        expect_error_read(VERSION);
         if (fab_rst_n !== 1'b1)
           @(posedge fab_rst_n);
         access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
@@ -1514,13 +1542,15 @@ module mxu_tb;
     end
     $display("fabric reset in a start handshake: %0d of 10 passes ran", ran);
 
-    // a fabric reset around the end of a pass loses or repeats no status change
+    // a fabric reset around the end of a pass loses or repeats no status change, and VERSION is read from the
+    // first cycle after it
     for (int d = 0; d < 8; d++) begin
       configure(source.layer);
       start_pass(source.layer, 1, record);
       wait_taken(record, GROUP_BEATS - 2);
       wait_fab(d);
       pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
+      access_after_reset(VERSION, 32'hFFFF_FFFF, VERSION_VALUE, 3);
       wait_pass(record);
       check_status();
     end
diff --git a/tb/mxu_tb_pkg.sv b/tb/mxu_tb_pkg.sv
index 67f40ed..2702ae2 100644
--- a/tb/mxu_tb_pkg.sv
+++ b/tb/mxu_tb_pkg.sv
@@ -21,12 +21,14 @@ package mxu_tb_pkg;
   localparam bit [11:0] STATUS = 12'h008;
   localparam bit [11:0] FAULT_COUNT = 12'h00C;
   localparam bit [11:0] FAULT_GROUP = 12'h010;
+  localparam bit [11:0] VERSION = 12'h014;
   localparam bit [11:0] CFG_WINDOW = 12'h020;
   localparam bit [11:0] CFG_WORDS = 12'h024;
   localparam bit [11:0] CFG_WIDTH = 12'h028;
   localparam bit [11:0] CFG_HEIGHT = 12'h02C;
   localparam bit [11:0] CFG_SHIFT = 12'h030;
   localparam bit [31:0] ID_VALUE = 32'h484D_5855;
+  localparam bit [31:0] VERSION_VALUE = 32'h0000_0103;
 
   // CTRL fields
   function automatic bit [31:0] control_word(bit start, bit inject, int inject_bit);
