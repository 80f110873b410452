module jpe_model_test;

  import jpe_model_pkg::*;

  int errors = 0;

  function automatic bit [21:0] edge_code(bit enable, bit level, int unsigned time_value);
    return {enable, level, time_value[19:0]};
  endfunction

  function automatic bit [9:0] pattern_code(bit enable, bit level, int unsigned position);
    return {enable, level, position[7:0]};
  endfunction

  task automatic expect_value(string name, longint actual, longint expected);
    if (actual !== expected) begin
      $display("ERROR %s: %0d, expected %0d", name, actual, expected);
      errors++;
    end
  endtask

  initial begin
    jpe_channel_model model;
    bit [43:0] result;

    // UNITY TAP AT RATE 1
    // Records r(i) = 100 i on loop 0 to 15, row 0 = {0, 0, 0, 1024}, bases 1000 and 2000.
    // Vector 0, A at position 10: 1000 + 160 + r(1) = 1260.  B at position 20: 2000 + 320 + r(2) = 2520.
    model = new();
    for (int w = 0; w < 8; w++)
      model.write_word(w, {16'(200 * w + 100), 16'(200 * w)});
    model.write_coefficient(0, 32'd1024);
    model.write_coefficient(1, 32'd0);
    model.write_loop({5'd0, 11'd15, 5'd0, 11'd0});
    model.base_a = 1000;
    model.base_b = 2000;
    expect_value("unity arm", model.arm(), 1);
    result = model.play({pattern_code(1, 0, 20), pattern_code(1, 1, 10)});
    expect_value("unity edge A", result[21:0], edge_code(1, 1, 1260));
    expect_value("unity edge B", result[43:22], edge_code(1, 0, 2520));

    // GUARD ORDER
    // Vector 1: R = 2520 - 4096 = -1576.  A at 200: 1000 + 3200 + r(3) = 4500.
    // B at 0: 2000 + r(4) = 2400, moved to R = 4500 with the delayed flag.
    result = model.play({pattern_code(1, 0, 0), pattern_code(1, 0, 200)});
    expect_value("order edge A", result[21:0], edge_code(1, 0, 4500));
    expect_value("order edge B", result[43:22], edge_code(1, 0, 4500));
    expect_value("order flags", model.flags, 4'b0001);

    // LOOP WRAP
    // Loop 3 to 10 (8 records): index 8 is record 3 again, index 9 record 4.
    model.write_loop({5'd0, 11'd10, 5'd0, 11'd3});
    expect_value("wrap arm", model.arm(), 1);
    expect_value("wrap record 8", model.record_at(8), 300);
    expect_value("wrap record 9", model.record_at(9), 400);
    expect_value("wrap record 7", model.record_at(7), 1000);

    // REFUSED LOOPS
    model.write_loop({5'd0, 11'd16, 5'd0, 11'd10});
    expect_value("seven records", model.arm(), 0);
    expect_value("refused flag", model.flags[FLAG_LOOP_REFUSED], 1);
    model.write_loop({5'd0, 11'd20, 5'd0, 11'd30});
    expect_value("last before first", model.arm(), 0);

    // ROUNDING AT HALF RATE
    // RATE 0x7FFFFFFF gives step 2^31: step 1 has pointer 0 and phase 32.
    // Row 32 = {0, 0, 0, 512}: r(0) = -1 gives (-512 + 512) >> 10 = 0, r(0) = -2 gives -512 >> 10 = -1.
    model = new();
    model.write_coefficient(64, 32'd512);
    model.write_coefficient(65, 32'd0);
    model.write_word(0, {16'd0, 16'hFFFF});
    for (int w = 1; w < 4; w++)
      model.write_word(w, 32'd0);
    model.write_loop({5'd0, 11'd7, 5'd0, 11'd0});
    model.rate = 32'h7FFF_FFFF;
    void'(model.arm());
    expect_value("half rate pointer", model.step_product(1) >> 32, 0);
    expect_value("half rate phase", model.step_product(1) % (64'd1 << 32) >> 26, 32);
    expect_value("round minus half", model.offset(1, 0), 0);
    model.write_word(0, {16'd0, 16'hFFFE});
    expect_value("round minus one", model.offset(1, 0), -1);

    // TWO TAPS AT HALF WEIGHT
    // r(0) = 0, r(1) = 100, taps 512 and 512: (51200 + 512) >> 10 = 50.
    model.write_word(0, {16'd100, 16'd0});
    model.write_coefficient(64, {8'd0, 12'd512, 12'd512});
    expect_value("two taps", model.offset(1, 0), 50);

    // OFFSET SATURATION
    // r(0) = r(1) = 32767, taps 2047 and 2047: 134148098 >> 10 = 131004, clamped to 32767.
    model.write_word(0, {16'd32767, 16'd32767});
    model.write_coefficient(64, {8'd0, 12'd2047, 12'd2047});
    expect_value("offset high", model.offset(1, 0), 32767);
    model.write_word(0, {16'h8000, 16'h8000});
    expect_value("offset low", model.offset(1, 0), -32768);

    // RATE 1/256
    // Step 2^24: step 255 has pointer 0 and phase 63, step 256 pointer 1 and phase 0.
    model.rate = 32'h00FF_FFFF;
    void'(model.arm());
    expect_value("slow pointer 255", model.step_product(255) >> 32, 0);
    expect_value("slow phase 255", model.step_product(255) % (64'd1 << 32) >> 26, 63);
    expect_value("slow pointer 256", model.step_product(256) >> 32, 1);
    expect_value("slow phase 256", model.step_product(256) % (64'd1 << 32) >> 26, 0);

    // DROP PAST 20 BITS
    // Zero records, BASE_A 1048575, MIN_PULSE 2100: A stays at 1048575, B needs 1050675 and is dropped.
    model = new();
    for (int w = 0; w < 8; w++)
      model.write_word(w, 32'd0);
    model.write_coefficient(0, 32'd1024);
    model.write_coefficient(1, 32'd0);
    model.write_loop({5'd0, 11'd15, 5'd0, 11'd0});
    model.base_a = 20'hFFFFF;
    model.base_b = 20'd0;
    model.min_pulse = 12'd2100;
    void'(model.arm());
    result = model.play({pattern_code(1, 1, 128), pattern_code(1, 1, 0)});
    expect_value("saturated edge A", result[21:0], edge_code(1, 1, 1048575));
    expect_value("dropped edge B", result[43:22], 0);
    expect_value("drop flags", model.flags, 4'b0010);

    // EMPTY CYCLES
    // Five empty vectors hold R at -4096, so A at 0 with MIN_PULSE 4095 leaves at 0 + base.
    model.base_a = 20'd0;
    model.min_pulse = 12'd4095;
    void'(model.arm());
    for (int m = 0; m < 5; m++)
      void'(model.play(20'd0));
    result = model.play({10'd0, pattern_code(1, 0, 0)});
    expect_value("after empty cycles", result[21:0], edge_code(1, 0, 0));

    // DESKEW SATURATION AND SPACING
    // BASE 1000, deskew -32768: both edges clamp to 0, B is moved to MIN_PULSE 4095.
    model.base_a = 20'd1000;
    model.base_b = 20'd1000;
    model.deskew = -32768;
    void'(model.arm());
    result = model.play({pattern_code(1, 0, 5), pattern_code(1, 1, 7)});
    expect_value("low deskew A", result[21:0], edge_code(1, 1, 0));
    expect_value("low deskew B", result[43:22], edge_code(1, 0, 4095));
    expect_value("low deskew flags", model.flags, 4'b1011);

    // CLAMP BOUNDS
    // Records {0, 1000} give A no offset and B 1000. With deskew -1000, BASE_A 1000 and BASE_B
    // 1048575, both edges at position 0 sum exactly to the limits, 0 and 1048575, and one step of 16
    // further on B is clamped.
    for (int w = 0; w < 8; w++)
      model.write_word(w, {16'd0, 16'd1000});
    model.base_a = 20'd1000;
    model.base_b = 20'd1048575;
    model.min_pulse = 12'd0;
    model.deskew = -1000;
    model.flags = '0;
    void'(model.arm());
    result = model.play({pattern_code(1, 1, 0), pattern_code(1, 0, 0)});
    expect_value("edge A at 0", result[21:0], edge_code(1, 0, 0));
    expect_value("edge B at 1048575", result[43:22], edge_code(1, 1, 1048575));
    expect_value("flags on the limits", model.flags, 4'b0000);
    result = model.play({pattern_code(0, 1, 1), 10'd0});
    expect_value("flags with a disabled edge past the limit", model.flags, 4'b0000);
    result = model.play({pattern_code(1, 1, 1), 10'd0});
    expect_value("edge B one step past the limit", result[43:22], edge_code(1, 1, 1048575));
    expect_value("flags one step past the limit", model.flags, 4'b1000);

    // One below 0 on edge A, from an offset of -1
    for (int w = 0; w < 8; w++)
      model.write_word(w, {16'hFFFF, 16'd1000});
    model.flags = '0;
    void'(model.arm());
    result = model.play({10'd0, pattern_code(1, 0, 0)});
    expect_value("edge A at -1", result[21:0], edge_code(1, 0, 0));
    expect_value("flags at -1", model.flags, 4'b1000);

    // UNDRIVEN VECTORS
    // The same records played with edges that the top does not drive: clamps set nothing, the
    // guard still delays and sets bit 0, and the first driven clamp sets bit 3.
    model.flags = '0;
    model.min_pulse = 12'd4095;
    void'(model.arm());
    result = model.play({10'd0, pattern_code(1, 0, 0)}, 0);
    expect_value("undriven edge A at -1", result[21:0], edge_code(1, 0, 0));
    expect_value("undriven flags", model.flags, 4'b0000);
    result = model.play({pattern_code(1, 1, 255), 10'd0}, 0);
    expect_value("undriven edge B past the limit", result[43:22], edge_code(1, 1, 1048575));
    expect_value("undriven flags past the limit", model.flags, 4'b0000);
    result = model.play({10'd0, pattern_code(1, 0, 0)}, 0);
    expect_value("undriven edge A delayed", result[21:0], edge_code(1, 0, 1048574));
    expect_value("undriven flags with a delay", model.flags, 4'b0001);
    result = model.play({10'd0, pattern_code(1, 0, 0)});
    expect_value("driven edge A delayed", result[21:0], edge_code(1, 0, 1048573));
    expect_value("driven flags", model.flags, 4'b1001);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", errors);
    $finish;
  end

endmodule
