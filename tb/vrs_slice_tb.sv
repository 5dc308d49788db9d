// Grid slice testbench

module vrs_slice_tb;

  import vrs_pkg::*;
  import vrs_slice_model_pkg::*;

  // Ports

  logic                         core_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic [1:0]                   slice_id = 2'd0;
  logic [1:0]                   cfg_split = 2'd0;
  bundle_t                      bundle = '0;
  logic                         ret_valid;
  logic [RECORD_BITS-1:0]       ret_rec0;
  logic [RECORD_BITS-1:0]       ret_rec1;
  logic                         sts_ready;
  logic                         sts_saturate;
  logic [7:0]                   scan_out;

  vrs_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .slice_id       (slice_id),
    .bc_valid       (bundle.valid),
    .bc_pair        (bundle.pair),
    .bc_step_valid  (bundle.step_valid),
    .bc_step_group  (bundle.step_group),
    .bc_step_depth  (bundle.step_depth),
    .bc_step_row    (bundle.step_row),
    .bc_step_parity (bundle.step_parity),
    .bc_col         (bundle.col),
    .bc_value       (bundle.value),
    .bc_dcol        (bundle.dcol),
    .bc_frac        (bundle.frac),
    .bc_bank_en     (bundle.bank_en),
    .bc_bank_row    (bundle.bank_row),
    .bc_bank_depth  (bundle.bank_depth),
    .bc_bank_weight (bundle.bank_weight),
    .cfg_split      (cfg_split),
    .ret_valid      (ret_valid),
    .ret_rec0       (ret_rec0),
    .ret_rec1       (ret_rec1),
    .sts_ready      (sts_ready),
    .sts_saturate   (sts_saturate),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Bench state

  string          test_name;
  int             seed;
  int             split_arg;
  int             slice_arg;
  real            period_ns = 7.81;
  longint         cycles = 0;
  longint         checked_cycles = 0;
  int             pulses_seen = 0;
  int             retires_seen = 0;
  bit             checking = 0;
  vrs_slice_model model;

  // what the previous bundle left for the rules of the next one
  bit             previous_update = 0;
  bit             previous_step = 0;
  bundle_t        previous_bundle = '0;

  // addresses of recent updates, as steps that retire them
  typedef struct packed {
    bit [6:0] group;
    bit [3:0] depth;
    bit       row;
    bit       parity;
  } step_target_t;

  step_target_t   recent[$];

  // Report and stop

  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", reason, test_name, seed, cycles);
    $error("%s", reason);
    $finish;
  endfunction

  // Model and comparison

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycles++;
      model.clock(bundle, slice_id, cfg_split);
      if (model.violation != "")
        fail($sformatf("bench broke a rule of the weight unit: %s", model.violation));
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if (sts_ready !== model.ready)
        fail($sformatf("sts_ready %b, model %b (clear cycle %0d)", sts_ready, model.ready, model.clear_count));
      if (ret_valid !== model.ret_valid)
        fail($sformatf("ret_valid %b, model %b", ret_valid, model.ret_valid));
      if (ret_rec0 !== model.ret_rec0)
        fail($sformatf("ret_rec0 %h, model %h", ret_rec0, model.ret_rec0));
      if (ret_rec1 !== model.ret_rec1)
        fail($sformatf("ret_rec1 %h, model %h", ret_rec1, model.ret_rec1));
      if (sts_saturate !== model.sts_saturate)
        fail($sformatf("sts_saturate %b, model %b", sts_saturate, model.sts_saturate));
      if (ret_valid)
        retires_seen++;
      if (sts_saturate)
        pulses_seen++;
    end
  end

  // Reset

  // Assert and release the reset a quarter period after a rising edge, away from both edges.
  task automatic core_reset(int length);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    model.reset();
    bundle = '0;
    previous_update = 0;
    previous_step = 0;
    recent.delete();
    repeat (length) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!model.ready)
      send('0);
  endtask

  // Bundles

  function automatic int depth_halves();
    return depth_count(int'(cfg_split)) / 2;
  endfunction

  function automatic int column_groups();
    return column_count(int'(cfg_split)) / 4;
  endfunction

  function automatic int random_fraction();
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 2)
      return 0;
    if (pick == 2)
      return 1 << $urandom_range(7, 0);
    if (pick == 3)
      return 255;
    return $urandom_range(255, 0);
  endfunction

  function automatic int random_value();
    int pick;
    pick = $urandom_range(7, 0);
    if (pick == 0)
      return 4095;
    if (pick == 1)
      return 1 << $urandom_range(11, 0);
    return $urandom_range(4095, 0);
  endfunction

  function automatic int random_weight();
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 3)
      return FULL_WEIGHT;
    if (pick == 3)
      return $urandom_range(1024, 1);
    return $urandom_range(FULL_WEIGHT, 1);
  endfunction

  // Pixels that give the slice's column (4 j + slice_id) weight, from a random first column.
  function automatic bundle_t with_pixels(bundle_t b, int column);
    int k;
    int p;
    k = $urandom_range(column < 3 ? column : 3, 0);
    b.valid = 1'b1;
    b.col = COLUMN_BITS'(column - k);
    for (int q = 0; q < P; q++) begin
      b.value[PIXEL_BITS*q +: PIXEL_BITS] = PIXEL_BITS'(random_value());
      b.dcol[2*q +: 2] = 2'($urandom_range(2, 0));
      b.frac[8*q +: 8] = 8'(random_fraction());
    end
    p = $urandom_range(P - 1, 0);
    if (k <= 2) begin
      b.dcol[2*p +: 2] = 2'(k);
    end else begin
      b.dcol[2*p +: 2] = 2'd2;
      if (b.frac[8*p +: 8] == 0)
        b.frac[8*p +: 8] = 8'($urandom_range(255, 1));
    end
    return b;
  endfunction

  // Four pixels at full weight on the column, the largest weight sum.
  function automatic bundle_t full_pixels(bundle_t b, int column, int low_value);
    b.valid = 1'b1;
    b.col = COLUMN_BITS'(column);
    for (int q = 0; q < P; q++) begin
      b.value[PIXEL_BITS*q +: PIXEL_BITS] = PIXEL_BITS'($urandom_range(4095, low_value));
      b.dcol[2*q +: 2] = 2'd0;
      b.frac[8*q +: 8] = 8'd0;
    end
    return b;
  endfunction

  function automatic bundle_t with_banks(bundle_t b, bit hot);
    for (int bank = 0; bank < BANKS; bank++) begin
      b.bank_en[bank] = $urandom_range(9, 0) < 8;
      b.bank_row[bank] = hot ? 1'b0 : 1'($urandom_range(1, 0));
      b.bank_depth[DEPTH_HALF_BITS*bank +: DEPTH_HALF_BITS] =
        DEPTH_HALF_BITS'(hot ? $urandom_range(1, 0) : $urandom_range(depth_halves() - 1, 0));
      b.bank_weight[BANK_WEIGHT_BITS*bank +: BANK_WEIGHT_BITS] = BANK_WEIGHT_BITS'(random_weight());
    end
    return b;
  endfunction

  function automatic bundle_t with_step(bundle_t b, step_target_t target);
    b.step_valid = 1'b1;
    b.step_group = target.group;
    b.step_depth = target.depth;
    b.step_row = target.row;
    b.step_parity = target.parity;
    return b;
  endfunction

  function automatic step_target_t random_target();
    step_target_t target;
    target.group = 7'($urandom_range(column_groups() - 1, 0));
    target.depth = 4'($urandom_range(depth_halves() - 1, 0));
    target.row = 1'($urandom_range(1, 0));
    target.parity = 1'($urandom_range(1, 0));
    return target;
  endfunction

  function automatic step_target_t hot_target();
    if (recent.size() == 0 || $urandom_range(3, 0) == 0)
      return random_target();
    return recent[$urandom_range(recent.size() - 1, 0)];
  endfunction

  function automatic int slice_column(int group);
    return 4 * group + int'(slice_id);
  endfunction

  // A pair second for the previous bundle's column, with the same bank fields.
  function automatic bundle_t pair_second();
    bundle_t b;
    b = previous_bundle;
    b.step_valid = 1'b0;
    b = with_pixels(b, column_of(previous_bundle, slice_id));
    b.pair = 1'b1;
    return b;
  endfunction

  function automatic bit can_step();
    return !previous_step;
  endfunction

  // Drive one bundle for the next rising edge, after checking the weight unit's rules.
  task automatic send(bundle_t b);
    bit taken;
    bit update;
    @(negedge core_clk);
    taken = model.ready && core_rst_n;
    update = update_read(b, slice_id, cfg_split) && b.bank_en != 0;
    if (taken && b.valid && b.pair) begin
      if (!previous_update || !touches(b, slice_id, cfg_split)
          || (column_of(b, slice_id) >> 2) != (column_of(previous_bundle, slice_id) >> 2))
        fail("bench made a pair second without an update of the same column ahead");
    end
    if (taken && b.step_valid && (previous_step || update))
      fail("bench made a step beside an update or right after a step");
    bundle = b;
    previous_update = taken && update;
    previous_step = taken && b.step_valid;
    previous_bundle = b;
    if (taken && update) begin
      int group;
      group = column_of(b, slice_id) >> 2;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (b.bank_en[bank]) begin
          step_target_t target;
          target.group = 7'(group);
          target.depth = 4'(bank_depth(b, bank));
          target.row = b.bank_row[bank];
          target.parity = 1'(bank >> 1);
          recent.push_back(target);
        end
      end
      while (recent.size() > 8)
        void'(recent.pop_front());
    end
  endtask

  task automatic idle(int count);
    repeat (count) send('0);
  endtask

  // Let the pipeline drain, then change the split or the slice.
  task automatic configure(int split, int slice);
    idle(6);
    @(negedge core_clk);
    cfg_split = 2'(split);
    slice_id = 2'(slice);
    recent.delete();
    idle(2);
  endtask

  // Retire every record of every bank, a step every second cycle.
  task automatic walk_all();
    step_target_t target;
    idle(1);
    for (int parity = 0; parity < 2; parity++)
      for (int row = 0; row < 2; row++)
        for (int group = 0; group < column_groups(); group++)
          for (int depth = 0; depth < depth_halves(); depth++) begin
            target.group = 7'(group);
            target.depth = 4'(depth);
            target.row = 1'(row);
            target.parity = 1'(parity);
            send(with_step('0, target));
            send('0);
          end
    idle(6);
  endtask

  // Random legal traffic around a few hot records.
  task automatic random_traffic(int count, int step_percent, int pair_percent);
    int hot_groups[3];
    hot_groups[0] = 0;
    hot_groups[1] = $urandom_range(column_groups() - 1, 0);
    hot_groups[2] = column_groups() - 1;
    repeat (count) begin
      bundle_t b;
      int      pick;
      b = '0;
      pick = $urandom_range(99, 0);
      if (previous_update && $urandom_range(99, 0) < pair_percent) begin
        b = pair_second();
      end else if (pick < 55) begin
        int group;
        bit hot;
        hot = $urandom_range(3, 0) != 0;
        group = hot ? hot_groups[$urandom_range(2, 0)] : $urandom_range(column_groups() - 1, 0);
        b = with_banks(with_pixels('0, slice_column(group)), hot);
      end else if (pick < 65) begin
        b = with_banks(with_pixels('0, slice_column(column_groups() + $urandom_range(900, 0))), 0);
      end else if (pick < 72) begin
        b = with_pixels('0, slice_column($urandom_range(column_groups() - 1, 0)));
        b = with_banks(b, 1);
        b.bank_en = '0;
      end else if (pick < 80) begin
        b = with_banks(with_pixels('0, slice_column(hot_groups[0])), 1);
        b.valid = 1'b0;
      end
      if (can_step() && !(update_read(b, slice_id, cfg_split) && b.bank_en != 0)
          && $urandom_range(99, 0) < step_percent)
        b = with_step(b, hot_target());
      send(b);
    end
  endtask

  // Tests

  task automatic test_clear();
    step_target_t first;

    // The slice flags a bundle in the clear as a fault of the weight unit, and must still ignore it.
    note("bundles and steps during the clear are ignored");
    $assertoff;
    first.group = 0;
    first.depth = 0;
    first.row = 0;
    first.parity = 0;
    for (int n = 0; n < 3; n++) begin
      while (model.clear_count < 200 + 150 * n)
        send('0);
      send(with_banks(with_pixels('0, slice_column(0)), 1));
      send(with_step('0, first));
    end
    // the next four bundles fall on the last cycles of the clear
    while (model.clear_count < CLEAR_CYCLES - 5)
      send('0);
    repeat (2) begin
      send(full_pixels(with_banks('0, 1), slice_column(0), 0));
      send(with_step('0, first));
    end

    note("a step and an update in the first cycles after the clear");
    send(with_step('0, first));
    send(with_banks(with_pixels('0, slice_column(0)), 1));
    send('0);
    send(with_step('0, first));
    idle(6);
    $asserton;
    note("walk of all records after the clear");
    walk_all();

    note("reset in the middle of the clear");
    core_reset(3);
    while (model.clear_count < 300)
      send('0);
    core_reset(2);
    wait_ready();
    random_traffic(400, 30, 40);
    walk_all();
    for (int split = 0; split < 4; split++) begin
      note($sformatf("split %0d: clear after traffic", split));
      configure(split, split);
      random_traffic(300, 30, 40);
      core_reset(2 + split);
      $assertoff;
      send(with_banks(with_pixels('0, slice_column(0)), 1));
      wait_ready();
      idle(2);
      $asserton;
      walk_all();
    end
    if (model.ignored < 8)
      fail($sformatf("only %0d bundles fell into the clear", model.ignored));
  endtask

  task automatic test_reset_core();
    for (int n = 0; n < 8; n++) begin
      int length;
      configure(n % 4, (n + 1) % 4);
      note($sformatf("reset %0d in mid-traffic at split %0d", n, n % 4));
      random_traffic(n % 3 == 1 ? 2000 : 200 + $urandom_range(100, 0), n % 3 == 1 ? 10 : 40, 50);
      // land the reset on a retire or a saturation pulse where the run allows
      for (int k = 0; k < 200; k++) begin
        result_t next;
        random_traffic(1, 45, 50);
        next = model.pipe[LATENCY-1];
        if ((n % 3 == 0 && next.ret_valid && next.rec0 != 0) || (n % 3 == 1 && next.saturate)
            || (n % 3 == 2 && k > 20))
          break;
      end
      length = 2 + $urandom_range(8, 0);
      core_reset(length);
      while (!model.ready)
        send('0);
      note("access in the first cycle after the clear");
      if (n % 2 == 0) begin
        send(with_step('0, random_target()));
        random_traffic(60, 30, 40);
      end else begin
        random_traffic(60, 30, 40);
      end
      walk_all();
    end
  endtask

  // Sequences of three operations on one record, at every gap that the rules allow.
  task automatic test_forward();
    step_target_t target;
    int           sequences = 0;
    for (int split = 0; split < 4; split += 3) begin
      configure(split, 1 + split / 3);
      note($sformatf("split %0d: update, pair and step sequences on one record", split));
      for (int first = 0; first < 3; first++)
        for (int second = 0; second < 3; second++)
          for (int third = 0; third < 3; third++)
            for (int gap1 = 0; gap1 < 5; gap1++)
              for (int gap2 = 0; gap2 < 5; gap2++) begin
                int      kinds[3];
                int      gaps[3];
                bundle_t base;
                int      group;
                int      op;
                kinds[0] = first;
                kinds[1] = second;
                kinds[2] = third;
                gaps[0] = 0;
                gaps[1] = gap1;
                gaps[2] = gap2;
                group = $urandom_range(column_groups() - 1, 0);
                base = with_banks('0, 0);
                base.bank_en = 4'b1111;
                for (int bank = 0; bank < BANKS; bank++) begin
                  base.bank_row[bank] = 1'b1;
                  base.bank_depth[DEPTH_HALF_BITS*bank +: DEPTH_HALF_BITS] = DEPTH_HALF_BITS'(depth_halves() - 1);
                end
                target.group = 7'(group);
                target.depth = 4'(depth_halves() - 1);
                target.row = 1'b1;
                target.parity = 1'($urandom_range(1, 0));
                sequences++;
                op = 0;
                while (op < 3) begin
                  idle(gaps[op]);
                  case (kinds[op])
                    0: send(with_pixels(base, slice_column(group)));
                    1: begin
                      send(with_pixels(base, slice_column(group)));
                      // with no gap, a step that follows rides beside the pair second
                      if (op < 2 && kinds[op+1] == 2 && gaps[op+1] == 0) begin
                        send(with_step(pair_second(), target));
                        op++;
                      end else begin
                        send(pair_second());
                      end
                    end
                    default: begin
                      if (!can_step())
                        send('0);
                      send(with_step('0, target));
                    end
                  endcase
                  op++;
                end
                idle(1);
                send(with_step('0, target));
                idle(1);
              end
    end
    note($sformatf("%0d sequences", sequences));
  endtask

  // Pairs on records of random content, until every carry-save term has stood alone at every bit.
  task automatic test_pairs();
    int sum_terms[SUM_ADDEND_BITS][3];
    int weight_terms[WEIGHT_ADDEND_BITS][3];
    int missing;
    int rounds = 0;
    for (int split = 0; split < 4; split++) begin
      configure(split, 3 - split);
      note($sformatf("split %0d: pairs on accumulated records", split));
      repeat (600) begin
        bundle_t b;
        int      group;
        rounds++;
        group = $urandom_range(2, 0) == 0 ? $urandom_range(column_groups() - 1, 0) : 1;
        b = with_banks('0, 1);
        if ($urandom_range(5, 0) == 0) begin
          b = full_pixels(b, slice_column(group), $urandom_range(1, 0) * 2048);
          for (int bank = 0; bank < BANKS; bank++)
            b.bank_weight[BANK_WEIGHT_BITS*bank +: BANK_WEIGHT_BITS] = BANK_WEIGHT_BITS'(FULL_WEIGHT);
        end else begin
          b = with_pixels(b, slice_column(group));
        end
        if (b.bank_en == 0)
          b.bank_en = 4'b0001;
        send(b);
        if ($urandom_range(2, 0) != 0) begin
          bundle_t second;
          if ($urandom_range(5, 0) == 0) begin
            second = full_pixels(previous_bundle, slice_column(group), 2048 * $urandom_range(1, 0));
          end else begin
            second = pair_second();
          end
          second.pair = 1'b1;
          second.step_valid = 1'b0;
          if ($urandom_range(3, 0) == 0)
            second = with_step(second, hot_target());
          send(second);
        end else if ($urandom_range(3, 0) == 0) begin
          send(with_step('0, hot_target()));
        end
        // empty a record that is close to its clamp
        if ($urandom_range(15, 0) == 0) begin
          idle(1);
          send(with_step('0, hot_target()));
        end
      end
      random_traffic(300, 30, 60);
      walk_all();
    end

    // carry-save bins from the model's merges
    foreach (sum_terms[i, t])
      sum_terms[i][t] = 0;
    foreach (weight_terms[i, t])
      weight_terms[i][t] = 0;
    foreach (model.pair_merges[n]) begin
      merge_t m;
      m = model.pair_merges[n];
      for (int i = 0; i < SUM_ADDEND_BITS; i++) begin
        bit [2:0] bits;
        bits = {m.sum_old[i], m.sum_first[i], m.sum_second[i]};
        if (bits == 3'b110) sum_terms[i][0]++;
        if (bits == 3'b101) sum_terms[i][1]++;
        if (bits == 3'b011) sum_terms[i][2]++;
      end
      for (int i = 0; i < WEIGHT_ADDEND_BITS; i++) begin
        bit [2:0] bits;
        bits = {m.weight_old[i], m.weight_first[i], m.weight_second[i]};
        if (bits == 3'b110) weight_terms[i][0]++;
        if (bits == 3'b101) weight_terms[i][1]++;
        if (bits == 3'b011) weight_terms[i][2]++;
      end
    end
    missing = 0;
    foreach (sum_terms[i, t])
      if (sum_terms[i][t] == 0) begin
        note($sformatf("sum bit %0d, term %0d never stood alone", i, t));
        missing++;
      end
    foreach (weight_terms[i, t])
      if (weight_terms[i][t] == 0) begin
        note($sformatf("weight bit %0d, term %0d never stood alone", i, t));
        missing++;
      end
    note($sformatf("%0d pair merges, %0d carry-save bins empty", model.pair_merges.size(), missing));
    if (missing != 0)
      fail("carry-save terms not all reached");
  endtask

  task automatic test_saturate();
    bundle_t      b;
    step_target_t target;
    configure(0, 2);
    target.group = 3;
    target.depth = 1;
    target.row = 0;
    target.parity = 0;
    b = with_banks('0, 0);
    b.bank_en = 4'b0011;
    b.bank_row = '0;
    b.bank_depth = {4'd1, 4'd1, 4'd1, 4'd1};

    note("full updates until both sums clamp");
    b.bank_weight = {4{BANK_WEIGHT_BITS'(FULL_WEIGHT)}};
    repeat (24) begin
      send(full_pixels(b, slice_column(3), 4000));
      idle($urandom_range(3, 0));
    end
    send(with_step('0, target));

    // A bank weight of 1023 truncates the weight addend of 1024 to zero, so only the sum grows.
    note("the sum alone clamps");
    b.bank_weight = {4{BANK_WEIGHT_BITS'(1023)}};
    repeat (1040)
      send(full_pixels(b, slice_column(3), 4095));

    note("zero addends on a clamped record");
    b.bank_weight = {4{BANK_WEIGHT_BITS'(1)}};
    repeat (4) begin
      bundle_t zero;
      zero = full_pixels(b, slice_column(3), 0);
      zero.value = '0;
      send(zero);
    end
    idle(1);
    send(with_step('0, target));
    idle(1);

    note("pairs that clamp with the first, the second or neither addend");
    b.bank_weight = {4{BANK_WEIGHT_BITS'(FULL_WEIGHT)}};
    for (int n = 0; n < 200; n++) begin
      send(with_pixels(b, slice_column(3)));
      send(pair_second());
      if ($urandom_range(11, 0) == 0) begin
        idle(1);
        send(with_step('0, target));
      end
    end

    note("random traffic on few records");
    for (int split = 0; split < 4; split++) begin
      configure(split, split);
      random_traffic(3000, 15, 60);
      walk_all();
    end
    if (model.saturations < 50)
      fail($sformatf("only %0d saturating updates", model.saturations));
  endtask

  // Every pixel alone on the column, at fractions 0, 1, 2, 4 to 128 and 255, for every split and slice.
  task automatic test_columns();
    int fractions[10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    for (int split = 0; split < 4; split++)
      for (int slice = 0; slice < 4; slice++) begin
        configure(split, slice);
        note($sformatf("split %0d, slice %0d: single pixels, edge columns, bank enables", split, slice));
        for (int p = 0; p < P; p++)
          for (int k = 0; k < 4; k++)
            foreach (fractions[f]) begin
              bundle_t b;
              int      column;
              column = slice_column($urandom_range(column_groups() - 1, 0));
              if (column < k)
                column += 4;
              b = with_banks('0, 0);
              b.valid = 1'b1;
              b.col = COLUMN_BITS'(column - k);
              // keep the other pixels off the column
              for (int q = 0; q < P; q++) begin
                int offset;
                case (k)
                  0: offset = $urandom_range(2, 1);
                  1: offset = 2;
                  2: offset = 0;
                  default: offset = $urandom_range(1, 0);
                endcase
                b.value[PIXEL_BITS*q +: PIXEL_BITS] = PIXEL_BITS'(random_value());
                b.frac[8*q +: 8] = 8'(random_fraction());
                b.dcol[2*q +: 2] = 2'(offset);
              end
              // pixel p reaches it from its own column or from the one before
              case (k)
                0: b.dcol[2*p +: 2] = 2'd0;
                3: b.dcol[2*p +: 2] = 2'd2;
                default: b.dcol[2*p +: 2] = 2'(k - $urandom_range(1, 0));
              endcase
              b.frac[8*p +: 8] = 8'(fractions[f]);
              if (can_step() && $urandom_range(1, 0) == 0 && !(update_read(b, slice, split) && b.bank_en != 0))
                b = with_step(b, hot_target());
              send(b);
            end
        // columns around Nu and far above it
        for (int c = column_count(split) - 8; c < column_count(split) + 8; c++) begin
          if ((c & 3) == slice)
            send(with_banks(with_pixels('0, c), 0));
        end
        repeat (20) begin
          bundle_t b;
          b = with_banks(with_pixels('0, column_count(split) + 4 * $urandom_range(1000 - column_count(split) / 4, 0)
                                          + slice), 0);
          if (can_step() && $urandom_range(1, 0) == 0)
            b = with_step(b, random_target());
          send(b);
        end
        // every bank enable pattern
        for (int en = 0; en < 16; en++) begin
          bundle_t b;
          b = with_banks(with_pixels('0, slice_column($urandom_range(column_groups() - 1, 0))), 0);
          b.bank_en = 4'(en);
          send(b);
          if (en != 0 && $urandom_range(1, 0) == 0)
            send(pair_second());
        end
        walk_all();
      end
  endtask

  // Pitch-2 traffic as slice 0 sees it: every bundle an update read or a pair second, steps in free cycles.
  // next step of the workload's walk, row by row
  function automatic step_target_t next_walk_step(inout int step_count, inout int row_walked, inout int walks);
    step_target_t target;
    target.group = 7'(step_count / 2);
    target.depth = 4'(step_count % 2);
    target.row = 1'((row_walked >> 1) & 1);
    target.parity = 1'(row_walked & 1);
    if (++step_count == STEPS_PER_WALK) begin
      step_count = 0;
      row_walked++;
      walks++;
    end
    return target;
  endfunction

  task automatic test_workload(int lines);
    int row_walked = 0;
    int step_count = 0;
    int walks = 0;
    configure(0, 0);
    note($sformatf("pitch-2 workload, %0d lines", lines));
    for (int line = 0; line < lines; line++) begin
      int      groups;
      int      row_fraction;
      int      depth;
      int      depth_fraction;
      bundle_t banks;
      bit      line_update;
      int      line_quarter;
      groups = column_count(0) / 2;
      row_fraction = $urandom_range(255, 0);
      depth = $urandom_range(depth_count(0) - 1, 0);
      depth_fraction = $urandom_range(255, 0);
      banks = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int row_parity;
        int depth_parity;
        int row;
        int z;
        int weight_row;
        int weight_depth;
        row_parity = bank >> 1;
        depth_parity = bank & 1;
        row = (line / 8) + ((line / 8) % 2 == row_parity ? 0 : 1);
        weight_row = row == line / 8 ? 256 - row_fraction : row_fraction;
        z = depth % 2 == depth_parity ? depth : depth + 1;
        weight_depth = z == depth ? 256 - depth_fraction : depth_fraction;
        banks.bank_row[bank] = 1'((row >> 1) & 1);
        banks.bank_depth[DEPTH_HALF_BITS*bank +: DEPTH_HALF_BITS] = DEPTH_HALF_BITS'(z >> 1);
        banks.bank_weight[BANK_WEIGHT_BITS*bank +: BANK_WEIGHT_BITS] = BANK_WEIGHT_BITS'(weight_row * weight_depth);
        banks.bank_en[bank] = z < depth_count(0) && weight_row * weight_depth != 0;
      end
      line_update = 0;
      for (int g = 0; g < groups; g++) begin
        bundle_t b;
        bit      update;
        bit      free;
        // an idle in about one cycle of six
        while ($urandom_range(5, 0) == 0) begin
          b = '0;
          if (can_step() && $urandom_range(1, 0) == 0)
            b = with_step(b, next_walk_step(step_count, row_walked, walks));
          send(b);
          line_update = 0;
        end
        b = banks;
        b.valid = 1'b1;
        b.col = COLUMN_BITS'(2 * g);
        b.dcol = {2'd1, 2'd1, 2'd0, 2'd0};
        b.frac = {8'd128, 8'd0, 8'd128, 8'd0};
        for (int q = 0; q < P; q++)
          b.value[PIXEL_BITS*q +: PIXEL_BITS] = PIXEL_BITS'(1024 + $urandom_range(2047, 0));
        update = update_read(b, 0, 0) && b.bank_en != 0;
        if (line_update && touches(b, 0, 0) && (column_of(b, 0) >> 2) == line_quarter) begin
          b.pair = 1'b1;
          update = 0;
        end
        free = !update;
        if (free && can_step() && $urandom_range(1, 0) == 0)
          b = with_step(b, next_walk_step(step_count, row_walked, walks));
        send(b);
        line_update = update;
        line_quarter = column_of(b, 0) >> 2;
      end
      idle(2);
    end
    note($sformatf("%0d walks done", walks));
  endtask

  // Run

  initial begin
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.81;
    seed = 1;
    foreach (test_name[k])
      seed = (seed * 31 + test_name[k]) % 1000003;
    if (!$value$plusargs("split=%d", split_arg))
      split_arg = 0;
    if (!$value$plusargs("slice=%d", slice_arg))
      slice_arg = 0;
    seed += 7 * split_arg + slice_arg;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    note($sformatf("test %s, split %0d, slice %0d, seed %0d, clock %.3f ns", test_name, split_arg, slice_arg,
                   seed, period_ns));

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    watchdog_us = 2000.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %.0f us", watchdog_us));
      end
    join_none

    // hold the reset over a few edges, then check from the first falling edge in reset
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1;
    repeat (3) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;

    if (test_name == "clear") begin
      test_clear();
    end else begin
      wait_ready();
      case (test_name)
        "workload": test_workload(120);
        "reset_core": test_reset_core();
        "forward": test_forward();
        "pairs": test_pairs();
        "saturate": test_saturate();
        "columns": test_columns();
        "random": begin
          configure(split_arg, slice_arg);
          note("random traffic");
          for (int n = 0; n < 6; n++) begin
            random_traffic(4000, 10 * n, 20 * (n % 4));
            walk_all();
          end
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    idle(10);
    note($sformatf("%0d updates, %0d pair seconds, %0d steps (%0d with data), %0d saturations, %0d ignored",
                   model.updates, model.pair_seconds, model.steps, model.nonzero_retired, model.saturations,
                   model.ignored));
    note($sformatf("%0d cycles checked, %0d retires and %0d saturation pulses seen", checked_cycles,
                   retires_seen, pulses_seen));
    if (model.steps == 0 || model.nonzero_retired == 0)
      fail("no record with data was retired");
    $display("FIGURE cycles %0d", cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
