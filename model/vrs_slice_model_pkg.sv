// Grid slice reference model

package vrs_slice_model_pkg;

  import vrs_pkg::*;

  localparam int P = PIXELS_PER_CYCLE;
  localparam int ADDRESSES = 1 << BANK_ADDR_BITS;
  localparam int CLEAR_CYCLES = ADDRESSES;
  localparam int LATENCY = 5;
  localparam int SUM_MAX = (1 << SUM_BITS) - 1;
  localparam int WEIGHT_MAX = (1 << WEIGHT_SUM_BITS) - 1;
  localparam int SUM_ADDEND_BITS = 18;
  localparam int WEIGHT_ADDEND_BITS = 7;
  localparam int FULL_WEIGHT = 65536;

  typedef struct packed {
    bit                                   valid;
    bit                                   pair;
    bit                                   step_valid;
    bit [STEP_GROUP_BITS-1:0]             step_group;
    bit [DEPTH_HALF_BITS-1:0]             step_depth;
    bit                                   step_row;
    bit                                   step_parity;
    bit [COLUMN_BITS-1:0]                 col;
    bit [P*PIXEL_BITS-1:0]                value;
    bit [P*2-1:0]                         dcol;
    bit [P*8-1:0]                         frac;
    bit [BANKS-1:0]                       bank_en;
    bit [BANKS-1:0]                       bank_row;
    bit [BANKS*DEPTH_HALF_BITS-1:0]       bank_depth;
    bit [BANKS*BANK_WEIGHT_BITS-1:0]      bank_weight;
  } bundle_t;

  // what leaves the slice five edges after a bundle enters
  typedef struct packed {
    bit                   ret_valid;
    bit [RECORD_BITS-1:0] rec0;
    bit [RECORD_BITS-1:0] rec1;
    bit                   saturate;
  } result_t;

  // the three operands of one merge, kept for the carry-save coverage
  typedef struct packed {
    bit [SUM_BITS-1:0]           sum_old;
    bit [SUM_ADDEND_BITS-1:0]    sum_first;
    bit [SUM_ADDEND_BITS-1:0]    sum_second;
    bit [WEIGHT_SUM_BITS-1:0]    weight_old;
    bit [WEIGHT_ADDEND_BITS-1:0] weight_first;
    bit [WEIGHT_ADDEND_BITS-1:0] weight_second;
  } merge_t;

  function automatic int depth_count(int split);
    return 4 << split;
  endfunction

  function automatic int column_count(int split);
    return 2048 / depth_count(split);
  endfunction

  // Bundle fields

  function automatic int pixel_value(bundle_t b, int p);
    return int'(b.value[PIXEL_BITS*p +: PIXEL_BITS]);
  endfunction

  function automatic int pixel_offset(bundle_t b, int p);
    return int'(b.dcol[2*p +: 2]);
  endfunction

  function automatic int pixel_frac(bundle_t b, int p);
    return int'(b.frac[8*p +: 8]);
  endfunction

  function automatic int bank_weight(bundle_t b, int bank);
    return int'(b.bank_weight[BANK_WEIGHT_BITS*bank +: BANK_WEIGHT_BITS]);
  endfunction

  function automatic int bank_depth(bundle_t b, int bank);
    return int'(b.bank_depth[DEPTH_HALF_BITS*bank +: DEPTH_HALF_BITS]);
  endfunction

  // Column of a slice

  function automatic int column_offset(bundle_t b, int slice_id);
    return (slice_id - int'(b.col)) & 3;
  endfunction

  function automatic int column_of(bundle_t b, int slice_id);
    return int'(b.col) + column_offset(b, slice_id);
  endfunction

  function automatic int column_weight(bundle_t b, int slice_id, int p);
    int k;
    k = column_offset(b, slice_id);
    if (pixel_offset(b, p) == k)
      return 256 - pixel_frac(b, p);
    if (pixel_offset(b, p) + 1 == k)
      return pixel_frac(b, p);
    return 0;
  endfunction

  function automatic void column_sums(input bundle_t b, input int slice_id, output int pixel_sum,
                                      output int weight_sum);
    pixel_sum = 0;
    weight_sum = 0;
    for (int p = 0; p < P; p++) begin
      pixel_sum += pixel_value(b, p) * column_weight(b, slice_id, p);
      weight_sum += column_weight(b, slice_id, p);
    end
  endfunction

  function automatic bit in_range(bundle_t b, int slice_id, int split);
    return column_of(b, slice_id) < column_count(split);
  endfunction

  // An update read needs pixels on the slice's column in range, and no pair.
  function automatic bit update_read(bundle_t b, int slice_id, int split);
    int pixel_sum;
    int weight_sum;
    column_sums(b, slice_id, pixel_sum, weight_sum);
    return b.valid && !b.pair && weight_sum != 0 && in_range(b, slice_id, split);
  endfunction

  function automatic bit touches(bundle_t b, int slice_id, int split);
    int pixel_sum;
    int weight_sum;
    column_sums(b, slice_id, pixel_sum, weight_sum);
    return b.valid && weight_sum != 0 && in_range(b, slice_id, split);
  endfunction

  // Addresses

  function automatic int bank_address(int split, int group, int row, int depth_half);
    int group_bits;
    group_bits = 7 - split;
    return ((group & ((1 << group_bits) - 1)) << (split + 2)) | ((row & 1) << (split + 1))
           | (depth_half & ((1 << (split + 1)) - 1));
  endfunction

  // Addends and the saturating add

  function automatic int sum_addend(int pixel_sum, int weight);
    return int'((longint'(pixel_sum) * longint'(weight)) >> 20) & ((1 << SUM_ADDEND_BITS) - 1);
  endfunction

  function automatic int weight_addend(int weight_sum, int weight);
    return int'((longint'(weight_sum) * longint'(weight)) >> 20) & ((1 << WEIGHT_ADDEND_BITS) - 1);
  endfunction

  function automatic bit [RECORD_BITS-1:0] merge(input bit [RECORD_BITS-1:0] old, input int sum_add,
                                                 input int weight_add, output bit clamped);
    int sum;
    int weight;
    sum = int'(old[RECORD_BITS-1:WEIGHT_SUM_BITS]) + sum_add;
    weight = int'(old[WEIGHT_SUM_BITS-1:0]) + weight_add;
    clamped = sum > SUM_MAX || weight > WEIGHT_MAX;
    if (sum > SUM_MAX)
      sum = SUM_MAX;
    if (weight > WEIGHT_MAX)
      weight = WEIGHT_MAX;
    return {SUM_BITS'(sum), WEIGHT_SUM_BITS'(weight)};
  endfunction

  class vrs_slice_model;

    bit [RECORD_BITS-1:0] records[BANKS][ADDRESSES];
    result_t              pipe[LATENCY];
    int                   clear_count;
    bit                   ready;

    // ports after the last edge
    bit                   ret_valid;
    bit [RECORD_BITS-1:0] ret_rec0;
    bit [RECORD_BITS-1:0] ret_rec1;
    bit                   sts_saturate;

    // each bank's update of the previous bundle, which a pair second joins
    bit                   last_valid[BANKS];
    int                   last_address[BANKS];
    bit [RECORD_BITS-1:0] last_old[BANKS];
    int                   last_sum_add[BANKS];
    int                   last_weight_add[BANKS];
    bit                   last_clamp[BANKS];

    // counts
    int                   updates;
    int                   pair_seconds;
    int                   steps;
    int                   saturations;
    int                   ignored;
    int                   nonzero_retired;
    string                violation;
    merge_t               pair_merges[$];

    function new();
      reset();
      updates = 0;
      pair_seconds = 0;
      steps = 0;
      saturations = 0;
      ignored = 0;
      nonzero_retired = 0;
    endfunction

    // Core reset. Records are cleared by the time any bundle is taken, and the pipeline is lost.
    function void reset();
      foreach (records[b, a])
        records[b][a] = '0;
      foreach (pipe[i])
        pipe[i] = '0;
      foreach (last_valid[b])
        last_valid[b] = 0;
      clear_count = 0;
      ready = 0;
      ret_valid = 0;
      ret_rec0 = '0;
      ret_rec1 = '0;
      sts_saturate = 0;
      violation = "";
    endfunction

    // One rising edge of core_clk with the bundle that stood at the port before it.
    function void clock(bundle_t b, int slice_id, int split);
      bit      taken;
      result_t out;
      result_t entered;
      int      pixel_sum;
      int      weight_sum;

      taken = ready;
      entered = '0;

      // shift the output pipeline
      out = pipe[LATENCY-1];
      for (int i = LATENCY - 1; i > 0; i--)
        pipe[i] = pipe[i-1];
      pipe[0] = '0;
      ret_valid = out.ret_valid;
      sts_saturate = out.saturate;
      if (out.ret_valid) begin
        ret_rec0 = out.rec0;
        ret_rec1 = out.rec1;
      end

      // count the clear
      if (!ready) begin
        clear_count++;
        ready = clear_count == CLEAR_CYCLES;
      end

      if (!taken) begin
        if (b.valid || b.step_valid)
          ignored++;
        return;
      end

      column_sums(b, slice_id, pixel_sum, weight_sum);

      // pair second joins the update one bundle ahead
      if (b.valid && b.pair) begin
        bit any_clamp;
        pair_seconds++;
        if (!touches(b, slice_id, split))
          violation = "pair second that does not touch the slice's column";
        any_clamp = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (b.bank_en[bank]) begin
            int     sum_add;
            int     weight_add;
            merge_t operands;
            if (!last_valid[bank]) begin
              violation = $sformatf("pair second on bank %0d without an update ahead", bank);
              continue;
            end
            sum_add = sum_addend(pixel_sum, bank_weight(b, bank));
            weight_add = weight_addend(weight_sum, bank_weight(b, bank));
            operands.sum_old = last_old[bank][RECORD_BITS-1:WEIGHT_SUM_BITS];
            operands.sum_first = SUM_ADDEND_BITS'(last_sum_add[bank]);
            operands.sum_second = SUM_ADDEND_BITS'(sum_add);
            operands.weight_old = last_old[bank][WEIGHT_SUM_BITS-1:0];
            operands.weight_first = WEIGHT_ADDEND_BITS'(last_weight_add[bank]);
            operands.weight_second = WEIGHT_ADDEND_BITS'(weight_add);
            pair_merges.push_back(operands);
            records[bank][last_address[bank]] = merge(last_old[bank], last_sum_add[bank] + sum_add,
                                                      last_weight_add[bank] + weight_add, last_clamp[bank]);
          end
        end
        for (int bank = 0; bank < BANKS; bank++)
          any_clamp |= last_valid[bank] && last_clamp[bank];
        if (any_clamp && !pipe[1].saturate)
          saturations++;
        pipe[1].saturate = any_clamp;
      end

      foreach (last_valid[bank])
        last_valid[bank] = 0;

      // update read
      if (update_read(b, slice_id, split)) begin
        int group;
        group = column_of(b, slice_id) >> 2;
        updates++;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (b.bank_en[bank]) begin
            int address;
            address = bank_address(split, group, b.bank_row[bank], bank_depth(b, bank));
            last_valid[bank] = 1;
            last_address[bank] = address;
            last_old[bank] = records[bank][address];
            last_sum_add[bank] = sum_addend(pixel_sum, bank_weight(b, bank));
            last_weight_add[bank] = weight_addend(weight_sum, bank_weight(b, bank));
            records[bank][address] = merge(last_old[bank], last_sum_add[bank], last_weight_add[bank],
                                           last_clamp[bank]);
            entered.saturate |= last_clamp[bank];
          end
        end
        if (b.step_valid && b.bank_en != 0)
          violation = "update read and step in one bundle";
      end else begin
        entered.saturate = 0;
      end
      pipe[0].saturate = entered.saturate;
      if (entered.saturate)
        saturations++;

      // retire step, banks 2 x parity and 2 x parity + 1
      if (b.step_valid) begin
        int address;
        int first_bank;
        steps++;
        address = bank_address(split, b.step_group, b.step_row, b.step_depth);
        first_bank = 2 * b.step_parity;
        pipe[0].ret_valid = 1;
        pipe[0].rec0 = records[first_bank][address];
        pipe[0].rec1 = records[first_bank + 1][address];
        if (pipe[0].rec0 != 0 || pipe[0].rec1 != 0)
          nonzero_retired++;
        records[first_bank][address] = '0;
        records[first_bank + 1][address] = '0;
      end
    endfunction

  endclass

endpackage
