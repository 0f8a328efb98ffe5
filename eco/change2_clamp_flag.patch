# ---------------------------------------------------------------
# change2_clamp_flag.patch : clamp flag in result bit 62
# ---------------------------------------------------------------
diff -ruN a/model/fitter_model.py b/model/fitter_model.py
--- a/model/fitter_model.py
+++ b/model/fitter_model.py
@@ -612,6 +612,10 @@
     return beats
 
 
+# clamp flag in bit 62 of the second beat, which the base leaves zero
+RESULT_CLAMP = True
+
+
 def pack_result(result, late=False):
     parameters = result.parameters
     beat0 = (parameters.a1
@@ -623,7 +627,8 @@
              | result.chi2 << 36
              | result.retries << 56
              | int(late) << 60
-             | int(result.framing) << 61)
+             | int(result.framing) << 61
+             | int(RESULT_CLAMP and result.clamp) << 62)
     return beat0, beat1
 
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -224,6 +224,12 @@
     flags = [result.clamp for result in case.results]
     if flags != case.clamp_plan:
         raise RuntimeError("clamp case: flags %s, planned %s" % (flags, case.clamp_plan))
+    bounds = {case.config.d_min, case.config.d_max}
+    reached = set()
+    for result in case.results:
+        reached |= bounds & {result.parameters.d1, result.parameters.d2}
+    if reached != bounds:
+        raise RuntimeError("clamp case: final decay factors reach %s of %s" % (sorted(reached), sorted(bounds)))
 
 
 def check_high_pivot(case):
diff -ruN a/rtl/result_output.sv b/rtl/result_output.sv
--- a/rtl/result_output.sv
+++ b/rtl/result_output.sv
@@ -145,12 +145,13 @@
     end
   end
 
-  // Bits 63 and 62 of the second beat stay zero.
+  // Bit 62 of the second beat carries the entry's clamp flag, and bit 63
+  // stays zero.
   always_ff @(posedge clk) begin
     if (first_load) begin
       res_tdata <= entry_beat0[head_id];
     end else if (first_done) begin
-      res_tdata <= {2'b00, entry_beat1[head_id][60], head_due, entry_beat1[head_id][59:0]};
+      res_tdata <= {1'b0, entry_clamp[head_id], entry_beat1[head_id][60], head_due, entry_beat1[head_id][59:0]};
     end
   end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,7 +29,8 @@
 * Every result is compared with the case's expected.hex, field by field, with
   LATE added where the result left after its release cycle.
 * The model's clamp flag of each result (clamped.hex) must agree with its D1
-  and D2 and the D_MIN and D_MAX registers. The bench's CLAMPED count rises by
+  and D2 and the D_MIN and D_MAX registers, and with bit 62 of its second
+  beat, in expected.hex and on the port. The bench's CLAMPED count rises by
   that flag when the first beat leaves, as RESULTS does.
 * Results leave in the order of their pixels' last beats. An on-time result
   leaves exactly 18,500 cycles after the last beat, is not on the port
diff -ruN a/tb/fitter_tb.sv b/tb/fitter_tb.sv
--- a/tb/fitter_tb.sv
+++ b/tb/fitter_tb.sv
@@ -68,6 +68,7 @@
 
   localparam int          LATE_BIT       = 124;
   localparam int          FRAMING_BIT    = 125;
+  localparam int          CLAMP_BIT      = 126;
   localparam longint      NEVER          = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   // ---------------------------------------------------------------
@@ -301,12 +302,15 @@
       if ($isunknown(beat_words[i]) || beat_words[i][35:33] !== 3'b000)
         fail($sformatf("case %s: beats.hex line %0d missing", name, i));
     for (int i = 0; i < pixel_count; i++)
-      if ($isunknown(expected_words[i]) || expected_words[i][127:126] !== 2'b00
+      if ($isunknown(expected_words[i]) || expected_words[i][127] !== 1'b0
           || expected_words[i][LATE_BIT] !== 1'b0)
         fail($sformatf("case %s: expected.hex line %0d missing or not a result", name, i));
     for (int i = 0; i < pixel_count; i++)
       if ($isunknown(clamp_words[i]) || clamp_words[i] > 4'd1)
         fail($sformatf("case %s: clamped.hex line %0d missing or not a flag", name, i));
+    for (int i = 0; i < pixel_count; i++)
+      if (expected_words[i][CLAMP_BIT] !== clamp_words[i][0])
+        fail($sformatf("case %s: bit 62 of expected.hex line %0d disagrees with clamped.hex", name, i));
 
     // framing of the beat list
     in_pixel = 0;
@@ -655,9 +659,9 @@
   bit          bist_live   = 1'b0;
 
   function automatic string result_text(input logic [127:0] r);
-    return $sformatf("A1=%0d D1=%0d A2=%0d ACCEPTED=%0d D2=%0d B=%0d CHI2=%0d RETRIES=%0d LATE=%0d FRAMING=%0d RSV=%0d",
+    return $sformatf("A1=%0d D1=%0d A2=%0d ACCEPTED=%0d D2=%0d B=%0d CHI2=%0d RETRIES=%0d LATE=%0d FRAMING=%0d CLAMP=%0d RSV=%0d",
                      r[21:0], r[37:22], r[59:38], r[63:60], r[79:64], r[99:80],
-                     r[119:100], r[123:120], r[124], r[125], r[127:126]);
+                     r[119:100], r[123:120], r[124], r[125], r[126], r[127]);
   endfunction
 
   function automatic void core_reset_seen();
@@ -758,6 +762,9 @@
     seen               = {res_tdata, current_beat0};
     if (res_tdata !== expected[127:64])
       fail($sformatf("pixel %0d beat 1: got %s, expected %s", current.pixel, result_text(seen), result_text(expected)));
+    if (res_tdata[62] !== current.clamp)
+      fail($sformatf("pixel %0d: clamp bit %b of the second beat, flag %0d in the case", current.pixel, res_tdata[62],
+                     current.clamp));
     if (32'(seen[63:60]) + 32'(seen[123:120]) != 12)
       fail($sformatf("pixel %0d: ACCEPTED %0d + RETRIES %0d is not 12", current.pixel, seen[63:60], seen[123:120]));
     d1    = seen[37:22];
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,7 +39,8 @@
 clamp           12      three groups of four pixels, whose final D1 or D2 lies on
                         D_MIN or D_MAX in pixels 0 to 3, 8 and 10 and in no other,
                         with L_DOWN = 15 and L_MIN = -64. Case generation stops
-                        with an error if any pixel ends otherwise
+                        with an error if any pixel ends otherwise, or if no final
+                        decay factor lies on D_MIN or none on D_MAX
 small           3       normal pixels for short runs
 extreme         10      seeds A1 = A2 = 0x3FFFFF, D1 = D2 = 0xFFF0, B = 0x47008 with
                         B_MAX = 640, an offset above B_MAX, six pixels whose first
@@ -89,7 +90,7 @@
 response.hex  256 response values, bin 0 first, 16 bits each
 beats.hex     one beat per line, {3'b000, tlast, tdata[31:0]}
 expected.hex  one result per pixel in input order, {beat1[63:0], beat0[63:0]}
-              with LATE = 0
+              with LATE = 0 and the clamp flag in bit 62 of beat1
 clamped.hex   one flag per pixel, set when the final D1 or D2 equals D_MIN or
               D_MAX (the entry flag that CLAMPED counts)
 ============  =================================================================
diff -ruN a/tests/cases/cancellation/expected.hex b/tests/cases/cancellation/expected.hex
--- a/tests/cases/cancellation/expected.hex
+++ b/tests/cases/cancellation/expected.hex
@@ -1,5 +1,5 @@
 // generated by python3 model/make_cases.py
-08fffff0030200004068a18000031025
-08fffff0030200004068a18000031025
-08fffff0030200004068a18000031025
-08fffff0030200004068a18000031025
+48fffff0030200004068a18000031025
+48fffff0030200004068a18000031025
+48fffff0030200004068a18000031025
+48fffff0030200004068a18000031025
diff -ruN a/tests/cases/clamp/expected.hex b/tests/cases/clamp/expected.hex
--- a/tests/cases/clamp/expected.hex
+++ b/tests/cases/clamp/expected.hex
@@ -1,13 +1,13 @@
 // generated by python3 model/make_cases.py
-09c36c600405fbc5304cc2f74301d37a
-080edaf0007ff99740308e733f41f3e1
-09fffff002a4fbc5308ac57ef1400000
-090af740009ff8033034f5333f4150ad
+49c36c600405fbc5304cc2f74301d37a
+480edaf0007ff99740308e733f41f3e1
+49fffff002a4fbc5308ac57ef1400000
+490af740009ff8033034f5333f4150ad
 0800fe10005df9b1402e72b8a7c13731
 050108b000a1f8ae7028a07a5d01b07a
 0800eb000035fa6b402e95f634c0f9a3
 0600e2d0007ef796603eedb755817a0d
-08fffff0026ffbc54000003ef142f52b
+48fffff0026ffbc54000003ef142f52b
 08010bb00051faf04037033933c19b26
-081037400084f624401ed4b33f41a171
+481037400084f624401ed4b33f41a171
 060122600052f613602dd9755d015bbd
diff -ruN a/tests/cases/extreme/expected.hex b/tests/cases/extreme/expected.hex
--- a/tests/cases/extreme/expected.hex
+++ b/tests/cases/extreme/expected.hex
@@ -1,11 +1,11 @@
 // generated by python3 model/make_cases.py
 0507ff200280fa43709586f67004f669
-06fffff00000ff006000003be6027939
-07fffff00060ff005000003af304fcc7
+46fffff00000ff006000003be6027939
+47fffff00060ff005000003af304fcc7
 04fffff000a2ee73811918bcf0c07762
 06fffff00086f6b960adc33ef8c01741
 06fffff00010fdf2601670bee684769a
-06fffff00000ff006000003c7841ee71
-030000000000ff009000003fc0000001
-06fffff00280ff00605f197fc009943f
+46fffff00000ff006000003c7841ee71
+430000000000ff009000003fc0000001
+46fffff00280ff00605f197fc009943f
 06fffff001d9f787600dfa7ef50366ef
diff -ruN a/tests/cases/numeric/expected.hex b/tests/cases/numeric/expected.hex
--- a/tests/cases/numeric/expected.hex
+++ b/tests/cases/numeric/expected.hex
@@ -1,7 +1,7 @@
 // generated by python3 model/make_cases.py
 070000000000f6de500000bce1800000
 06225a6001cdf6e96027a83d4a40a205
-06fffff9c787ff006103407fc004080d
+46fffff9c787ff006103407fc004080d
 0b0001300050f384101f403ce1007d00
-0700dd100025e41a5000018400000009
+4700dd100025e41a5000018400000009
 09004b500009f1a8300004fc9a400021
diff -ruN a/tests/cases/singular/expected.hex b/tests/cases/singular/expected.hex
--- a/tests/cases/singular/expected.hex
+++ b/tests/cases/singular/expected.hex
@@ -1,2 +1,2 @@
 // generated by python3 model/make_cases.py
-06fffff006cd00006147cd00000874b7
+46fffff006cd00006147cd00000874b7
