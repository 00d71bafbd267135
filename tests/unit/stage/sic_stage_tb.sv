// Run: verilator --binary --timing -j 2 -Wno-fatal --Mdir build/stage/obj --top-module sic_stage_tb -f tests/unit/stage/files.f && build/stage/obj/Vsic_stage_tb
`timescale 1ns/1ps

module sic_stage_tb;

  parameter int NUM_TAPS = 3;

  localparam int LATENCY_LIMIT = 8 * NUM_TAPS;
  localparam longint TIMEOUT_CYCLES = 200000;

  // clock and reset
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.508625 core_clk = ~core_clk;

  // stimulus
  logic         bs_valid = 1'b0;
  logic         bs_sos = 1'b0;
  logic         bs_half = 1'b0;
  logic [9:0]   bs_tone = 10'd0;
  logic [127:0] bs_data = 128'd0;
  logic [1:0]   next_base = 2'd0;
  logic [15:0]  cfg_mu = 16'd0;
  logic [31:0]  cfg_delta = 32'd0;
  logic [2:0]   apply_slot = 3'd0;
  logic [2:0]   apply_element = 3'd0;
  logic [2:0]   update_slot = 3'd0;
  logic [2:0]   update_element = 3'd0;
  logic [2:0]   norm_slot = 3'd0;
  logic [2:0]   norm_antenna = 3'd0;

  wire [31:0] apply_basis;
  wire [31:0] update_basis;
  wire [15:0] norm_w;
  wire [4:0]  norm_n;
  wire        staged_sos;
  wire [10:0] staged_count;
  wire [10:0] norm_count;
  wire [1:0]  slot_base;

  sic_stage #(.NUM_TAPS(NUM_TAPS)) dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bs_valid       (bs_valid),
    .bs_sos         (bs_sos),
    .bs_half        (bs_half),
    .bs_tone        (bs_tone),
    .bs_data        (bs_data),
    .next_base      (next_base),
    .slot_base      (slot_base),
    .cfg_mu         (cfg_mu),
    .cfg_delta      (cfg_delta),
    .apply_slot     (apply_slot),
    .apply_element  (apply_element),
    .apply_basis    (apply_basis),
    .update_slot    (update_slot),
    .update_element (update_element),
    .update_basis   (update_basis),
    .norm_slot      (norm_slot),
    .norm_antenna   (norm_antenna),
    .norm_w         (norm_w),
    .norm_n         (norm_n),
    .staged_sos     (staged_sos),
    .staged_count   (staged_count),
    .norm_count     (norm_count)
  );

  // deterministic random numbers (xorshift32), the same in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // reference: tap map
  function automatic int tap_element(int antenna, int tap);
    int table3 [8][3] = '{'{0, 1, 2}, '{1, 0, 2}, '{2, 1, 3}, '{3, 2, 4},
                          '{4, 3, 5}, '{5, 4, 6}, '{6, 5, 7}, '{7, 6, 5}};
    int order [8];
    int count;
    if (NUM_TAPS == 3)
      return table3[antenna][tap];
    // nearest elements, own first, then by distance, ties to the lower index
    count = 0;
    for (int distance = 0; distance < 8; distance++) begin
      if (antenna - distance >= 0) begin
        order[count] = antenna - distance;
        count++;
      end
      if (distance > 0 && antenna + distance < 8) begin
        order[count] = antenna + distance;
        count++;
      end
    end
    return order[tap];
  endfunction

  // reference: normalization of one tone and antenna
  function automatic longint element_power(logic [31:0] tone);
    longint in_phase;
    longint quadrature;
    in_phase = longint'($signed(tone[15:0]));
    quadrature = longint'($signed(tone[31:16]));
    return in_phase * in_phase + quadrature * quadrature;
  endfunction

  function automatic void reference_norm(longint d, longint mu, output int w, output int n);
    int x;
    longint m;
    longint q;
    if (d == 0) begin
      x = 0;
      q = 65535;
    end else begin
      x = 0;
      while ((d >> (x + 1)) != 0)
        x++;
      if (x >= 15)
        m = d >> (x - 15);
      else
        m = d << (15 - x);
      if (m < 32768 || m >= 65536)
        $error("reference mantissa %0d out of range", m);
      q = (longint'(1) << 31) / m;
      if (q > 65535)
        q = 65535;
    end
    w = int'((mu * q) >> 16);
    n = (x >= 14) ? x - 14 : 0;
  endfunction

  // bench state
  logic [31:0] tone_data [1024][8];
  longint      h1_cycle [1024];
  bit          paced [1024];
  longint      symbol_mu;
  longint      symbol_delta;
  logic [31:0] shadow [8][8];
  bit          shadow_known [8][8];
  bit          model_first_half [8];
  logic [1:0]  model_base;
  logic [2:0]  write_slot;
  int          model_staged;
  int          model_norm;
  bit          expect_sos;
  longint      cycle;
  int          errors;
  int          checked_norms;
  int          checked_reads;
  int          worst_latency;
  int          burst_mode;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // monitor of taken beats, counts and basis read ports
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (staged_sos !== expect_sos)
        fail($sformatf("staged_sos %b, expected %b", staged_sos, expect_sos));
      if (staged_count !== model_staged[10:0])
        fail($sformatf("staged_count %0d, expected %0d", staged_count, model_staged));
      if (norm_count > staged_count)
        fail($sformatf("norm_count %0d ahead of staged_count %0d", norm_count, staged_count));
      if (slot_base !== model_base)
        fail($sformatf("slot_base %0d, expected %0d", slot_base, model_base));
      if (shadow_known[apply_slot][apply_element]) begin
        checked_reads++;
        if (apply_basis !== shadow[apply_slot][apply_element])
          fail($sformatf("apply_basis slot %0d element %0d is %h, expected %h", apply_slot, apply_element,
                         apply_basis, shadow[apply_slot][apply_element]));
      end
      if (shadow_known[update_slot][update_element]) begin
        if (update_basis !== shadow[update_slot][update_element])
          fail($sformatf("update_basis slot %0d element %0d is %h, expected %h", update_slot, update_element,
                         update_basis, shadow[update_slot][update_element]));
      end
    end

    expect_sos <= bs_valid & bs_sos & rst_n;
    if (!rst_n) begin
      model_staged <= 0;
      model_base <= 2'd0;
      for (int slot = 0; slot < 8; slot++)
        model_first_half[slot] <= 1'b0;
    end else if (bs_valid) begin
      // a symbol's slot pairs are taken in the order its base gives
      write_slot = {bs_tone[2:1] ^ (bs_sos ? next_base : model_base), bs_tone[0]};
      for (int index = 0; index < 4; index++) begin
        shadow[write_slot][4 * bs_half + index] <= bs_data[32 * index +: 32];
        shadow_known[write_slot][4 * bs_half + index] <= 1'b1;
        tone_data[bs_tone][4 * bs_half + index] <= bs_data[32 * index +: 32];
      end
      if (bs_sos) begin
        model_staged <= 0;
        model_base <= next_base;
        for (int slot = 0; slot < 8; slot++)
          model_first_half[slot] <= (slot == bs_tone[2:0]) && !bs_half;
        symbol_mu <= longint'(cfg_mu);
        symbol_delta <= longint'(cfg_delta);
      end else begin
        model_first_half[bs_tone[2:0]] <= !bs_half;
        if (bs_half && model_first_half[bs_tone[2:0]] && bs_tone == model_staged)
          model_staged <= model_staged + 1;
      end
      if (bs_half)
        h1_cycle[bs_tone] <= cycle;
    end
  end

  // checker of each completed tone: the 8 antennas are read one per cycle
  int pending_tones [$];
  int sweep_tone = -1;
  int sweep_antenna = 0;

  always @(posedge core_clk) begin
    if (!rst_n || (bs_valid && bs_sos)) begin
      model_norm <= 0;
      pending_tones.delete();
      sweep_tone <= -1;
    end else begin
      if (norm_count != model_norm[10:0]) begin
        if (norm_count != model_norm[10:0] + 11'd1)
          fail($sformatf("norm_count stepped from %0d to %0d", model_norm, norm_count));
        else begin
          if (paced[model_norm] && cycle - h1_cycle[model_norm] > LATENCY_LIMIT)
            fail($sformatf("tone %0d normalized %0d cycles after its last beat", model_norm, cycle - h1_cycle[model_norm]));
          if (paced[model_norm] && cycle - h1_cycle[model_norm] > worst_latency)
            worst_latency = int'(cycle - h1_cycle[model_norm]);
          pending_tones.push_back(model_norm);
        end
        model_norm <= int'(norm_count);
      end
      if (sweep_tone >= 0) begin
        longint d;
        int w;
        int n;
        d = symbol_delta;
        for (int tap = 0; tap < NUM_TAPS; tap++)
          d += element_power(tone_data[sweep_tone][tap_element(sweep_antenna, tap)]);
        reference_norm(d, symbol_mu, w, n);
        checked_norms++;
        if (norm_w !== w[15:0] || norm_n !== n[4:0])
          fail($sformatf("tone %0d antenna %0d D %0d: w %0d n %0d, expected w %0d n %0d",
                         sweep_tone, sweep_antenna, d, norm_w, norm_n, w, n));
        if (sweep_antenna == 7)
          sweep_tone <= -1;
        sweep_antenna <= sweep_antenna + 1;
      end else if (pending_tones.size() > 0) begin
        sweep_tone <= pending_tones.pop_front();
        sweep_antenna <= 0;
      end
    end
  end

  always @(negedge core_clk) begin
    norm_slot <= {sweep_tone[2:1] ^ model_base, sweep_tone[0]};
    next_base <= 2'(random32());
    norm_antenna <= sweep_antenna[2:0];
    apply_slot <= 3'(random32());
    apply_element <= 3'(random32());
    update_slot <= 3'(random32());
    update_element <= 3'(random32());
  end

  // tone data by kind
  function automatic logic [31:0] tone_of_kind(int kind);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    case (kind)
      0: return random32();
      1: return 32'd0;
      2: begin
        in_phase = 16'(random_below(7) - 3);
        quadrature = 16'(random_below(7) - 3);
        return {quadrature, in_phase};
      end
      3: begin
        in_phase = 16'(random_below(256) - 128);
        quadrature = 16'(random_below(256) - 128);
        return {quadrature, in_phase};
      end
      4: return 32'h8000_8000;
      5: return {16'h8000, 16'h7fff};
      default: begin
        in_phase = 1'(random32()) ? 16'(1 << random_below(16)) : 16'd0;
        quadrature = 1'(random32()) ? 16'(-(1 << random_below(16))) : 16'd0;
        return {quadrature, in_phase};
      end
    endcase
  endfunction

  function automatic void make_tone(int tone, int kind, output logic [31:0] elements [8]);
    int lone;
    lone = random_below(8);
    for (int element = 0; element < 8; element++) begin
      case (kind)
        6: elements[element] = (element == lone) ? {16'd0, 16'(1 << random_below(16))} : 32'd0;
        7: elements[element] = (element == lone) ? 32'h0000_8000 : 32'd0;
        8: elements[element] = tone_of_kind(random_below(7));
        default: elements[element] = tone_of_kind(kind);
      endcase
    end
  endfunction

  // drivers
  // each call starts just after a falling edge and takes exactly one cycle
  task automatic drive_beat(int tone, bit half, bit sos, logic [31:0] elements [8], logic [15:0] mu, logic [31:0] delta);
    bs_valid <= 1'b1;
    bs_sos <= sos;
    bs_half <= half;
    bs_tone <= 10'(tone);
    bs_data <= {elements[4 * half + 3], elements[4 * half + 2], elements[4 * half + 1], elements[4 * half]};
    if (sos) begin
      cfg_mu <= mu;
      cfg_delta <= delta;
    end else begin
      cfg_mu <= 16'(random32());
      cfg_delta <= random32();
    end
    @(negedge core_clk);
    bs_valid <= 1'b0;
    bs_sos <= 1'b0;
    bs_data <= {random32(), random32(), random32(), random32()};
    bs_tone <= 10'(random32());
    bs_half <= 1'(random32());
  endtask

  task automatic idle(int cycles);
    if (cycles > 0)
      repeat (cycles) @(negedge core_clk);
  endtask

  // a symbol at the contract's pacing: halves 4T apart, tones 8T apart
  task automatic paced_symbol(int tones, logic [15:0] mu, logic [31:0] delta, int kind);
    logic [31:0] elements [8];
    for (int tone = 0; tone < tones; tone++) begin
      make_tone(tone, (kind < 0) ? random_below(9) : kind, elements);
      paced[tone] = 1'b1;
      drive_beat(tone, 1'b0, tone == 0, elements, mu, delta);
      idle(4 * NUM_TAPS - 1);
      drive_beat(tone, 1'b1, 1'b0, elements, mu, delta);
      idle(4 * NUM_TAPS - 1);
    end
    idle(3 * LATENCY_LIMIT);
  endtask

  task automatic wait_for_norm(int tones);
    int waited;
    waited = 0;
    while ((norm_count != 11'(tones) || pending_tones.size() != 0 || sweep_tone >= 0) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("norm_count stays at %0d, expected %0d", norm_count, tones));
  endtask

  task automatic expect_counts(int staged, int normalized);
    if (staged_count !== 11'(staged) || norm_count !== 11'(normalized))
      fail($sformatf("counts %0d and %0d, expected %0d and %0d", staged_count, norm_count, staged, normalized));
  endtask

  // stimulus
  initial begin
    logic [31:0] elements [8];
    cycle = 0;
    errors = 0;
    checked_norms = 0;
    checked_reads = 0;
    worst_latency = 0;
    model_norm = 0;
    model_staged = 0;
    model_base = 2'd0;
    expect_sos = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      for (int element = 0; element < 8; element++)
        shadow_known[slot][element] = 1'b0;
    for (int tone = 0; tone < 1024; tone++)
      paced[tone] = 1'b0;

    // a beat during reset is not counted
    make_tone(0, 0, elements);
    idle(4);
    drive_beat(0, 1'b0, 1'b1, elements, 16'h1000, 32'h0001_0000);
    drive_beat(0, 1'b1, 1'b0, elements, 16'h1000, 32'h0001_0000);
    idle(10);
    rst_n <= 1'b1;
    idle(5);
    expect_counts(0, 0);

    // register defaults, mixed data
    paced_symbol(24, 16'h1000, 32'h0001_0000, -1);
    wait_for_norm(24);

    // D = 0, tiny D, single elements of powers of two, full scale
    paced_symbol(16, 16'hffff, 32'd0, -1);
    wait_for_norm(16);
    for (int kind = 1; kind <= 7; kind++) begin
      paced_symbol(2, 16'hffff, 32'd0, kind);
      wait_for_norm(2);
    end

    // DELTA at full scale, MU at both ends
    for (int kind = 0; kind <= 5; kind++) begin
      paced_symbol(2, 16'd0, 32'hffff_ffff, kind);
      wait_for_norm(2);
      paced_symbol(2, 16'hffff, 32'hffff_ffff, kind);
      wait_for_norm(2);
    end

    // DELTA alone as an exact power of two, and random settings
    for (int power = 0; power < 32; power += 3) begin
      paced_symbol(2, 16'(random32()), 32'(1) << power, 1);
      wait_for_norm(2);
    end
    for (int round = 0; round < 6; round++) begin
      paced_symbol(10, 16'(random32()), random32() >> random_below(32), -1);
      wait_for_norm(10);
    end

    // burst of beats on consecutive cycles: results must still be exact
    for (int tone = 0; tone < 6; tone++) begin
      make_tone(tone, 8, elements);
      paced[tone] = 1'b0;
      drive_beat(tone, 1'b0, tone == 0, elements, 16'h7777, 32'h0000_0100);
      drive_beat(tone, 1'b1, 1'b0, elements, 16'h7777, 32'h0000_0100);
    end
    idle(200);
    wait_for_norm(6);

    // a lost first half holds both counts until the next symbol
    for (int tone = 0; tone < 4; tone++) begin
      make_tone(tone, 0, elements);
      paced[tone] = 1'b1;
      if (tone != 2)
        drive_beat(tone, 1'b0, tone == 0, elements, 16'h2000, 32'h0000_1000);
      idle(4 * NUM_TAPS - 1);
      drive_beat(tone, 1'b1, 1'b0, elements, 16'h2000, 32'h0000_1000);
      idle(4 * NUM_TAPS - 1);
    end
    idle(100);
    wait_for_norm(2);
    expect_counts(2, 2);

    // a lost second half also holds them
    for (int tone = 0; tone < 3; tone++) begin
      make_tone(tone, 0, elements);
      paced[tone] = 1'b1;
      drive_beat(tone, 1'b0, tone == 0, elements, 16'h3000, 32'h0000_2000);
      idle(4 * NUM_TAPS - 1);
      if (tone != 1)
        drive_beat(tone, 1'b1, 1'b0, elements, 16'h3000, 32'h0000_2000);
      idle(4 * NUM_TAPS - 1);
    end
    idle(100);
    wait_for_norm(1);
    expect_counts(1, 1);

    // a new symbol while a tone is being normalized: the old tone is dropped at every depth
    for (int gap = 0; gap < LATENCY_LIMIT; gap += 2) begin
      for (int tone = 0; tone < 3; tone++) begin
        make_tone(tone, 0, elements);
        paced[tone] = 1'b1;
        drive_beat(tone, 1'b0, tone == 0, elements, 16'h4000, 32'h0000_4000);
        idle(4 * NUM_TAPS - 1);
        drive_beat(tone, 1'b1, 1'b0, elements, 16'h4000, 32'h0000_4000);
        if (tone < 2)
          idle(4 * NUM_TAPS - 1);
      end
      idle(gap);
      paced_symbol(2, 16'h5555, 32'h0000_0040, -1);
      wait_for_norm(2);
    end

    // a whole symbol of 1020 tones at full rate
    paced_symbol(1020, 16'h0800, 32'h0004_0000, -1);
    wait_for_norm(1020);
    expect_counts(1020, 1020);

    idle(10);
    $display("checked %0d normalizations and %0d basis reads", checked_norms, checked_reads);
    $display("FIGURE stage_norm_latency_cycles %0d", worst_latency);
    if (errors == 0 && checked_norms > 8000)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("sic_stage unit test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(TIMEOUT_CYCLES * 1.01725);
    $display("BENCH FAIL: watchdog");
    $error("sic_stage unit test timed out");
    $finish;
  end

endmodule
