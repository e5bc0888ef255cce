diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -130,6 +130,7 @@
    8     27:0    grid sum of the block
    9     31:26   grid exponent G
    9     25:20   block exponent E_b
+   9     18      ``grid_saturated``: the update of this block clamped a cell at 65535
    9     17      ``snapshot_restart``: a beat with s_axis_tuser came after period 0
    9     16      last block of the hypothesis
    9     15:0    block index b
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -292,6 +292,12 @@
 to 16 (q mod 4). The grid sum of a block is the sum of all 4,096 cells after
 its update.
 
+The saturation flag ``grid_saturated`` of a block is 1 when its update
+clamped at least one cell, that is, when a sum (in the first block, a shifted
+power) exceeded 65535. It describes the update of that block alone, so a
+cell that stays at 65535 because a later block adds zero to it does not set
+the flag again.
+
 8 Peaks
 =======
 
diff -ruN a/doc/units.rst b/doc/units.rst
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -176,8 +176,15 @@
    cell_last          out 1     with the last cell
    grid_sum           out 28    final in the cycle of cell_last and held to the next start
    grid_exponent      out 6     G
+   grid_saturated     out 1     a cell of this block's update was clamped, held to the next block
    ================== === ===== ================================================================
 
+``grid_saturated`` is loaded by the first update of a block and collects the
+clamps of the later ones. It runs on the gated clock of the unit, which has no
+edge while ``start`` is high, so it is not cleared by ``start``. The next
+block's first update comes only after the result of this block has been
+taken, which lets ``acq_link`` read the flag directly for word 9.
+
 8 acq_peak
 ==========
 
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -45,6 +45,8 @@
    ``test=smp_reset``         rst_smp_n alone in mid-fill with a full pending-error register
    ``test=reset_length``      resets of the minimum length, alone and together, in each transfer cycle
    ``test=snapshot``          stale beats of an earlier snapshot in the FIFO, a snapshot that replays
+   ``test=saturation``        three blocks whose saturation flags are 0, 1 and 0
+   ``test=saturation_hold``   words 8 and 9 of a result with the saturation flag held by seq_res_ready
    ========================== =========================================================================
 
 The work-buffer assertions of ``acq_fft`` (no bank accessed twice in a
diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -422,9 +422,13 @@
 
 
 def grid_update(grid, outputs, first_block, G, E_b):
-    """Updated 128 x 32 grid, indexed grid[d][q], from the block's outputs."""
+    """Updated 128 x 32 grid, indexed grid[d][q], from the block's outputs.
+
+    The flag returned with it tells whether any cell was clamped at GRID_MAX.
+    """
     shift = power_shift(G, E_b)
     updated = []
+    saturated = False
     for d in range(DELAY_BINS):
         row = []
         for q in range(DOPPLER_BINS):
@@ -432,9 +436,10 @@
             value = (i * i + qq * qq) >> shift
             if not first_block:
                 value += grid[d][q]
+            saturated |= value > GRID_MAX
             row.append(min(GRID_MAX, value))
         updated.append(row)
-    return updated
+    return updated, saturated
 
 
 def grid_sum(grid):
@@ -448,11 +453,12 @@
     return [(value, d, bitrev(q, 5)) for value, d, q in ranked]
 
 
-def result_words(peak_list, total, G, E_b, restart, last, block_index):
+def result_words(peak_list, total, G, E_b, saturated, restart, last,
+                 block_index):
     words = [value << 16 | d << 5 | doppler for value, d, doppler in peak_list]
     words.append(total & 0x0FFFFFFF)
-    words.append((G & 0x3F) << 26 | (E_b & 0x3F) << 20 | int(restart) << 17
-                 | int(last) << 16 | (block_index & 0xFFFF))
+    words.append((G & 0x3F) << 26 | (E_b & 0x3F) << 20 | int(saturated) << 18
+                 | int(restart) << 17 | int(last) << 16 | (block_index & 0xFFFF))
     return words
 
 
@@ -521,9 +527,9 @@
         outputs = []
         for d in range(DELAY_BINS):
             outputs += doppler_fft(samples[PERIODS * d:PERIODS * (d + 1)])
-        grid = grid_update(grid, outputs, b == 0, G, E_b)
-        results += result_words(peaks(grid), grid_sum(grid), G, E_b, restart,
-                                b == blocks - 1, b)
+        grid, saturated = grid_update(grid, outputs, b == 0, G, E_b)
+        results += result_words(peaks(grid), grid_sum(grid), G, E_b, saturated,
+                                restart, b == blocks - 1, b)
 
         rows_all += rows
         row_exponents_all += row_exponents
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -138,7 +138,8 @@
 # Cases
 # ============================================================================
 
-# cn0_step_dbhz: C/N0 from block 1 on, with the same noise, carrier and bits
+# cn0_step_dbhz: C/N0 of block 1, 2 and so on, the last one held to the end,
+# with the same noise, carrier and bits
 Case = namedtuple("Case", "name seed beats blocks start prn code_prn delay "
                   "carrier_hertz doppler_bin slip_rate cn0_dbhz bit_phase "
                   "cn0_step_dbhz", defaults=(None,))
@@ -163,7 +164,10 @@
          slip_rate=1500, cn0_dbhz=0.0, bit_phase=0),
     Case("gain_step", seed=5, beats=16384, blocks=2, start=1234, prn=23,
          code_prn=23, delay=1234.0, carrier_hertz=-2000.0, doppler_bin=29,
-         slip_rate=178, cn0_dbhz=35.0, bit_phase=5, cn0_step_dbhz=75.0),
+         slip_rate=178, cn0_dbhz=35.0, bit_phase=5, cn0_step_dbhz=(75.0,)),
+    Case("saturation_drop", seed=5, beats=24576, blocks=3, start=1000, prn=23,
+         code_prn=23, delay=1126.5, carrier_hertz=-2000.0, doppler_bin=29,
+         slip_rate=1550, cn0_dbhz=35.0, bit_phase=5, cn0_step_dbhz=(62.0, 45.0)),
 ]
 
 
@@ -179,12 +183,15 @@
                                   nco_freq, case.doppler_bin, case.slip_rate,
                                   case.cn0_dbhz, case.bit_phase)
     if case.cn0_step_dbhz is not None:
-        stepped = satellite_snapshot(case.seed, case.beats, case.prn, case.delay,
-                                     nco_freq, case.doppler_bin, case.slip_rate,
-                                     case.cn0_step_dbhz, case.bit_phase)
         block = model.PERIOD_BEATS * model.PERIODS
-        snapshot = Snapshot(snapshot.beats[:block] + stepped.beats[block:],
-                            snapshot.data_sign)
+        beats = snapshot.beats[:block]
+        for step, cn0_dbhz in enumerate(case.cn0_step_dbhz, start=1):
+            stepped = satellite_snapshot(case.seed, case.beats, case.prn, case.delay,
+                                         nco_freq, case.doppler_bin, case.slip_rate,
+                                         cn0_dbhz, case.bit_phase)
+            end = block * (step + 1) if step < len(case.cn0_step_dbhz) else case.beats
+            beats += stepped.beats[block * step:end]
+        snapshot = Snapshot(beats, snapshot.data_sign)
     if case.prn is None:
         rng = np.random.default_rng(case.seed + 1000)
         signs = [int(rng.integers(0, 2 ** 32)) for _ in range(case.blocks)]
@@ -237,9 +244,10 @@
     words = result["result"][-model.RESULT_WORDS:]
     value, delay, doppler = words[0] >> 16, (words[0] >> 5) & 0x7F, words[0] & 0x1F
     status = words[9]
+    saturated = "".join(str((word >> 18) & 1) for word in result["result"][9::model.RESULT_WORDS])
     return (f"{case.name:15s} peak {value:5d} at d {delay:3d} bin {doppler:2d}  "
             f"second {words[1] >> 16:5d}  restart {(status >> 17) & 1}  "
-            f"E_b {(status >> 20) & 0x3F}")
+            f"E_b {(status >> 20) & 0x3F}  saturated {saturated}")
 
 
 def main(argv=None):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -279,12 +279,17 @@
         outputs[32 * 3 + 1] = (4095, 4095)
         outputs[32 * 7 + 2] = (-64, 0)
         outputs[32 * 9 + 2] = (64, 0)
-        grid = model.grid_update(None, outputs, True, 5, 5)
+        grid, saturated = model.grid_update(None, outputs, True, 5, 5)
         self.assertEqual(grid[3][1], 32752)
         self.assertEqual(grid[7][2], 4)
-        grid = model.grid_update(grid, outputs, False, 5, 6)
+        self.assertFalse(saturated)
+        grid, saturated = model.grid_update(grid, outputs, False, 5, 6)
         self.assertEqual(grid[3][1], 65535)
         self.assertEqual(grid[7][2], 4 + 16)
+        self.assertTrue(saturated)
+        full, saturated = model.grid_update(grid, [(0, 0)] * 4096, False, 5, 5)
+        self.assertEqual(full, grid)
+        self.assertFalse(saturated)
         found = model.peaks(grid)
         self.assertEqual(found[0], (65535, 3, model.bitrev(1, 5)))
         self.assertEqual(found[1], (20, 7, model.bitrev(2, 5)))
@@ -423,11 +428,22 @@
     def test_flags(self):
         status = {case.name: read_hex(os.path.join(CASES_DIR, case.name, "result.hex"))
                   for case in gen_cases.CASES}
+        clamped = {"gain_step": [0, 1], "saturation_drop": [0, 1, 0]}
         for name, words in status.items():
-            restart = [(words[10 * b + 9] >> 17) & 1 for b in range(len(words) // 10)]
+            blocks = len(words) // 10
+            restart = [(words[10 * b + 9] >> 17) & 1 for b in range(blocks)]
             self.assertEqual(restart, [1] if name == "snapshot_short"
                              else [0] * len(restart), name)
             self.assertEqual((words[-1] >> 16) & 1, 1, name)
+            saturated = [(words[10 * b + 9] >> 18) & 1 for b in range(blocks)]
+            self.assertEqual(saturated, clamped.get(name, [0] * blocks), name)
+            self.assertEqual([(words[10 * b + 9] >> 19) & 1 for b in range(blocks)],
+                             [0] * blocks, name)
+
+    def test_saturation_drop_hold(self):
+        # The held word 8 shows a flag that leaks into it only if bit 18 is clear.
+        words = read_hex(os.path.join(CASES_DIR, "saturation_drop", "result.hex"))
+        self.assertEqual((words[18] >> 18) & 1, 0)
 
     def test_regenerate(self):
         output = os.path.join(SCRATCH_DIR, "regenerate")
diff -ruN a/rtl/acq_engine.sv b/rtl/acq_engine.sv
--- a/rtl/acq_engine.sv
+++ b/rtl/acq_engine.sv
@@ -151,6 +151,7 @@
   logic         cell_last;
   logic [27:0]  grid_sum;
   logic [5:0]   grid_exponent;
+  logic         grid_saturated;
   logic [127:0] peak_value;
   logic [55:0]  peak_delay;
   logic [39:0]  peak_bin;
@@ -196,6 +197,7 @@
     .peak_bin         (peak_bin),
     .grid_sum         (grid_sum),
     .grid_exponent    (grid_exponent),
+    .grid_saturated   (grid_saturated),
     .block_exponent   (block_exponent),
     .snapshot_restart (snapshot_restart)
   );
@@ -407,7 +409,8 @@
     .cell_bin         (cell_bin),
     .cell_last        (cell_last),
     .grid_sum         (grid_sum),
-    .grid_exponent    (grid_exponent)
+    .grid_exponent    (grid_exponent),
+    .grid_saturated   (grid_saturated)
   );
 
   acq_peak u_peak (
diff -ruN a/rtl/acq_grid.sv b/rtl/acq_grid.sv
--- a/rtl/acq_grid.sv
+++ b/rtl/acq_grid.sv
@@ -21,7 +21,8 @@
   output logic [4:0]         cell_bin,
   output logic               cell_last,
   output logic [27:0]        grid_sum,
-  output logic [5:0]         grid_exponent
+  output logic [5:0]         grid_exponent,
+  output logic               grid_saturated
 );
 
   // ---------------------------------------------------------------- block setup
@@ -245,9 +246,11 @@
   logic [15:0] new_value;
   logic [15:0] value;
   logic        value_first;
+  logic        clamp;
 
   assign total     = {1'b0, old_value} + {1'b0, addend};
-  assign new_value = (addend_over || total[16]) ? 16'hffff : total[15:0];
+  assign clamp     = addend_over || total[16];
+  assign new_value = clamp ? 16'hffff : total[15:0];
 
   // The lane is written with constant indices: a variable part-select write
   // reads in Yosys as a shift by a negative offset, which Verilator drops.
@@ -262,6 +265,19 @@
     end
   end
 
+  // ---------------------------------------------------------------- saturation flag
+  // The first update of a block loads the flag and later ones OR into it.
+  // A clear on start would be lost, because data_clk has no edge while start
+  // is high. The flag holds until the next block's first update, which waits
+  // for the result of this block to be taken.
+  always_ff @(posedge data_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      grid_saturated <= 1'b0;
+    end else if (stage_valid[4]) begin
+      grid_saturated <= clamp | (grid_saturated & (update_index != 12'd0));
+    end
+  end
+
   // ---------------------------------------------------------------- cell outputs
   always_ff @(posedge data_clk) begin
     if (stage_valid[5]) begin
diff -ruN a/rtl/acq_link.sv b/rtl/acq_link.sv
--- a/rtl/acq_link.sv
+++ b/rtl/acq_link.sv
@@ -50,6 +50,7 @@
   input  logic [39:0]  peak_bin,
   input  logic [27:0]  grid_sum,
   input  logic [5:0]   grid_exponent,
+  input  logic         grid_saturated,
   input  logic [5:0]   block_exponent,
   input  logic         snapshot_restart
 );
@@ -514,12 +515,18 @@
   logic [31:0] next_data;
   logic        next_active;
   logic [3:0]  next_index;
+  logic        saturated_bit;
 
   // Next word as if the output register were free, from registers alone.
-  assign next_data   = claim ? header_word : payload_data;
+  assign next_data   = (claim ? header_word : payload_data) | {13'd0, saturated_bit, 18'd0};
   assign next_active = claim | (tx_active & (tx_index != tx_last_index));
   assign next_index  = claim ? 4'd0 : tx_index + {3'd0, tx_active};
 
+  // acq_grid holds its flag until this result is taken, and tx_index is 9
+  // only while word 9 is due. The flag enters the loaded data and not the
+  // enable path, so that a word held by seq_res_ready low never changes.
+  assign saturated_bit = grid_saturated & (tx_index == 4'd9);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_active     <= 1'b0;
diff -ruN a/tb/acq_engine_tb.sv b/tb/acq_engine_tb.sv
--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -145,10 +145,16 @@
   int          case_blocks = 0;
   logic [31:0] other_config  [0:3];
 
+  // Cases whose values the grid saturation flag changes lie in tests/cases/cr1,
+  // ahead of the release 1.1 cases of the same name.
   task automatic read_hex(input string file, output string path);
     int handle;
-    path   = {"tests/cases/", file};
+    path   = {"tests/cases/cr1/", file};
     handle = $fopen(path, "r");
+    if (handle == 0) begin
+      path   = {"tests/cases/", file};
+      handle = $fopen(path, "r");
+    end
     if (handle == 0) fail({"case file ", path, " is missing"});
     $fclose(handle);
   endtask
@@ -351,6 +357,10 @@
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_TAIL   = 3;
+
+  // READY_TAIL holds words 8 and 9 of every RESULT for TAIL_HOLD cycles each.
+  localparam int TAIL_HOLD    = 24;
 
   int          ready_mode = READY_HIGH;
   int          ready_pct  = 50;
@@ -359,6 +369,11 @@
   packet_t     rx_packet;
   int          rx_index   = 0;
   logic        rx_busy    = 1'b0;
+  int          tail_held [0:1] = '{0, 0};
+
+  function automatic logic tail_word();
+    return rx_busy && rx_packet.kind == TYPE_RESULT && rx_index >= 8 && rx_index <= 9;
+  endfunction
 
   always @(posedge clk_acq or negedge rst_acq_n) begin
     logic [31:0] word;
@@ -366,6 +381,7 @@
       seq_res_ready <= 1'b0;
       rx_busy        = 1'b0;
     end else begin
+      if (seq_res_valid && !seq_res_ready && tail_word()) tail_held[rx_index - 8]++;
       if (seq_res_valid && seq_res_ready) begin
         word = seq_res_data;
         if (!rx_busy) begin
@@ -380,6 +396,7 @@
           rx_packet.cycle   = acq_cycle;
           rx_index          = 0;
           rx_busy           = 1'b1;
+          tail_held         = '{0, 0};
         end else begin
           rx_packet.payload[rx_index] = word;
           rx_index++;
@@ -394,6 +411,7 @@
       case (ready_mode)
         READY_LOW:    seq_res_ready <= 1'b0;
         READY_RANDOM: seq_res_ready <= (ready_rng % 100) < ready_pct;
+        READY_TAIL:   seq_res_ready <= !(tail_word() && tail_held[rx_index - 8] < TAIL_HOLD);
         default:      seq_res_ready <= 1'b1;
       endcase
     end
@@ -1471,6 +1489,53 @@
   endtask
 
   // ==========================================================================
+  // Grid saturation
+  // ==========================================================================
+
+  task automatic check_saturation_case();
+    load_case("saturation_drop");
+    if (case_blocks != 3 || case_result[9][18] || !case_result[19][18] || case_result[29][18])
+      fail("case saturation_drop must report grid_saturated 0, 1 and 0 in its three blocks");
+  endtask
+
+  // A clamping block between two that do not clamp
+  task automatic test_saturation();
+    watchdog_limit = 2700000 * LANE_SCALE;
+    check_saturation_case();
+    run_case("saturation_drop");
+  endtask
+
+  // Words 8 and 9 of the clamping block's result held by seq_res_ready low.
+  // Word 8 of that result has bit 18 clear, so a flag that reaches a held
+  // word shows there.
+  task automatic test_saturation_hold();
+    logic [7:0] tag;
+    logic [7:0] abort_tag;
+
+    watchdog_limit = 1800000 * LANE_SCALE;
+    check_saturation_case();
+    if (case_result[18][18]) fail("case saturation_drop must have bit 18 of word 8 clear in block 1");
+    ensure_tables();
+    send_case_config();
+    tag = new_tag();
+    begin_hypothesis(tag);
+    expect_result(tag, 0);
+
+    ready_mode = READY_TAIL;
+    expect_result(tag, 1);
+    if (tail_held[0] < TAIL_HOLD || tail_held[1] < TAIL_HOLD)
+      fail($sformatf("words 8 and 9 were held %0d and %0d cycles, expected %0d each", tail_held[0],
+                     tail_held[1], TAIL_HOLD));
+
+    // block 2 is not needed
+    ready_mode = READY_HIGH;
+    abort_tag  = new_tag();
+    send_abort(abort_tag);
+    expect_status(abort_tag, EV_ABORT);
+    stream_stop();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1485,17 +1550,19 @@
 
     initial_reset();
     case (test_name)
-      "workload":      test_workload();
-      "stalls":        test_stalls();
-      "packet_errors": test_packet_errors();
-      "abort":         test_abort();
-      "load_order":    test_load_order();
-      "windows":       test_windows();
-      "acq_reset":     test_acq_reset();
-      "smp_reset":     test_smp_reset();
-      "reset_length":  test_reset_length();
-      "snapshot":      test_snapshot();
-      default:         fail({"unknown test ", test_name});
+      "workload":        test_workload();
+      "stalls":          test_stalls();
+      "packet_errors":   test_packet_errors();
+      "abort":           test_abort();
+      "load_order":      test_load_order();
+      "windows":         test_windows();
+      "acq_reset":       test_acq_reset();
+      "smp_reset":       test_smp_reset();
+      "reset_length":    test_reset_length();
+      "snapshot":        test_snapshot();
+      "saturation":      test_saturation();
+      "saturation_hold": test_saturation_hold();
+      default:           fail({"unknown test ", test_name});
     endcase
 
     wait_cycles(10);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,19 +29,20 @@
 
 .. table:: Cases
 
-   ============== ====== ====== ===== ===== ===== ========= ======= ====== ========= =============
-   case           blocks beats  S     PRN   delay NCO (Hz)  Doppler R      C/N0      strongest
-                                                            bin            (dB-Hz)   peak (d, bin)
-   ============== ====== ====== ===== ===== ===== ========= ======= ====== ========= =============
-   workload       2      16,384 700   7     760   2,500     5       2,621  42        (60, 5)
-   window_1       1      8,192  1     19    50    -1,500    29      -3,932 45        (49, 29)
-   window_2       1      8,192  2     19    50    -1,500    29      -3,932 45        (48, 29)
-   window_3       1      8,192  3     19    50    -1,500    29      -3,932 45        (47, 29)
-   window_wrap    1      8,192  1,990 19    50    -1,500    29      -3,932 45        (108, 29)
-   snapshot_short 1      4,864  1,150 3     1200  1,000     0       0      45        (50, 0)
-   noise          1      8,192  512   11    none  3,000     none    1,500  none      none
-   gain_step      2      16,384 1,234 23    1234  -2,000    29      178    35, 75    (0, 29)
-   ============== ====== ====== ===== ===== ===== ========= ======= ====== ========= =============
+   =============== ====== ====== ===== ===== ====== ========= ======= ====== ========== =============
+   case            blocks beats  S     PRN   delay  NCO (Hz)  Doppler R      C/N0       strongest
+                                                              bin            (dB-Hz)    peak (d, bin)
+   =============== ====== ====== ===== ===== ====== ========= ======= ====== ========== =============
+   workload        2      16,384 700   7     760    2,500     5       2,621  42         (60, 5)
+   window_1        1      8,192  1     19    50     -1,500    29      -3,932 45         (49, 29)
+   window_2        1      8,192  2     19    50     -1,500    29      -3,932 45         (48, 29)
+   window_3        1      8,192  3     19    50     -1,500    29      -3,932 45         (47, 29)
+   window_wrap     1      8,192  1,990 19    50     -1,500    29      -3,932 45         (108, 29)
+   snapshot_short  1      4,864  1,150 3     1200   1,000     0       0      45         (50, 0)
+   noise           1      8,192  512   11    none   3,000     none    1,500  none       none
+   gain_step       2      16,384 1,234 23    1234   -2,000    29      178    35, 75     (0, 29)
+   saturation_drop 3      24,576 1,000 23    1126.5 -2,000    29      1,550  35, 62, 45 (126, 29)
+   =============== ====== ====== ===== ===== ====== ========= ======= ====== ========== =============
 
 The four window cases share one snapshot. The window_wrap window runs from
 point 1,990 across point 2,047 to point 69.
@@ -60,6 +61,15 @@
 of equal cells the first in order is reported, so the satellite lies at the
 window start: delay bin 0 is then the first of them.
 
+The saturation_drop case sets the saturation flag in block 1 alone. Its
+satellite is at 35 dB-Hz in block 0, 62 dB-Hz in block 1 and 45 dB-Hz in
+block 2, half a sample after delay bin 126. Block 1 clamps the strongest
+cell. The slip rate moves the slip from 1 to 2 bins between periods 63 and
+64, so in block 2 cells 126 and 127 read bins 128 and 129, which lie beyond
+the window and are zero, and no cell is clamped. Grid sum bit 18 of block 1
+is clear, so that a flag leaking into a held word 8 is seen. Of the other
+cases only gain_step sets the flag, in block 1.
+
 2 File format
 =============
 
diff -ruN a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -102,7 +102,7 @@
     .sample_reset (sample_reset), .result_load (result_load), .block_index (block_index),
     .last_block (last_block), .peak_value (peak_value), .peak_delay (peak_delay),
     .peak_bin (peak_bin), .grid_sum (grid_sum), .grid_exponent (grid_exponent),
-    .block_exponent (block_exponent), .snapshot_restart (snapshot_restart)
+    .grid_saturated (1'b0), .block_exponent (block_exponent), .snapshot_restart (snapshot_restart)
   );
 
   acq_control u_control (
diff -ruN a/tests/unit/grid/tb_grid.sv b/tests/unit/grid/tb_grid.sv
--- a/tests/unit/grid/tb_grid.sv
+++ b/tests/unit/grid/tb_grid.sv
@@ -47,7 +47,8 @@
     .cell_bin       (cell_bin),
     .cell_last      (cell_last),
     .grid_sum       (grid_sum),
-    .grid_exponent  (grid_exponent)
+    .grid_exponent  (grid_exponent),
+    .grid_saturated ()
   );
 
   logic [25:0] stimulus [MAX_BLOCKS * 4097];
