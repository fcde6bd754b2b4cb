--- a/rtl/trg_tap.sv
+++ b/rtl/trg_tap.sv
@@ -76,13 +76,24 @@
 
   always_ff @(posedge tck or negedge rst_n) begin
     if (!rst_n) begin
-      instruction <= INSTRUCTION_IDCODE;
       instruction_shift <= 4'd0;
     end else begin
       case (state)
-        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
         CAPTURE_IR: instruction_shift <= 4'b0001;
         SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
+        default: ;
+      endcase
+    end
+  end
+
+  // The instruction takes its new value on the falling TCK edge in Update-IR and Test-Logic-Reset, as IEEE 1149.1
+  // asks.
+  always_ff @(negedge tck or negedge rst_n) begin
+    if (!rst_n) begin
+      instruction <= INSTRUCTION_IDCODE;
+    end else begin
+      case (state)
+        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
         UPDATE_IR: instruction <= instruction_shift;
         default: ;
       endcase
@@ -118,7 +129,6 @@
       bypass_shift <= 1'b0;
       idcode_shift <= 32'd0;
       mbist_shift <= 26'd0;
-      mbist_request <= 1'b0;
     end else begin
       case (state)
         CAPTURE_DR: begin
@@ -131,16 +141,20 @@
           idcode_shift <= {tdi, idcode_shift[31:1]};
           mbist_shift <= {tdi, mbist_shift[25:1]};
         end
-        UPDATE_DR: begin
-          if (instruction == INSTRUCTION_MBIST) begin
-            mbist_request <= mbist_shift[0];
-          end
-        end
         default: ;
       endcase
     end
   end
 
+  // The MBIST request, like the instruction, takes its new value on the falling TCK edge in Update-DR.
+  always_ff @(negedge tck or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_request <= 1'b0;
+    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST) begin
+      mbist_request <= mbist_shift[0];
+    end
+  end
+
   // TEST DATA OUT
   logic data_out;
 
