// Reference model of the slice resampler

package vrs_model_pkg;

  localparam int PIXELS = vrs_pkg::PIXELS_PER_CYCLE;
  localparam int LANE_COUNT = 4;
  localparam int SLICE_COUNT = 4;
  localparam int ROW_VOXELS = 2048;
  localparam int SUM_MAX = (1 << 22) - 1;
  localparam int WEIGHT_MAX = 1023;
  localparam int QUOTIENT_MAX = 65535;
  localparam int BEATS_PER_ROW = 512;

  // register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_LINE_PIXELS = 8'h0C;
  localparam bit [7:0] ADDR_COL_STEP = 8'h10;
  localparam bit [7:0] ADDR_ROW_ORIGIN = 8'h14;
  localparam bit [7:0] ADDR_ROW_SCALE = 8'h18;
  localparam bit [7:0] ADDR_DEPTH_CENTER = 8'h1C;
  localparam bit [7:0] ADDR_DEPTH_AMP = 8'h20;
  localparam bit [7:0] ADDR_PHASE_INC = 8'h24;
  localparam bit [7:0] ADDR_PHASE = 8'h28;
  localparam bit [7:0] ADDR_SWEEP = 8'h2C;
  localparam bit [7:0] ADDR_LANES = 8'h30;
  localparam bit [7:0] ADDR_CFG_ERROR = 8'h34;
  localparam bit [7:0] ADDR_LANE_ERRORS = 8'h40;
  localparam bit [7:0] ADDR_DROPPED_LINES = 8'h50;
  localparam bit [7:0] ADDR_LATE_LINES = 8'h54;
  localparam bit [7:0] ADDR_SKIPPED_ROWS = 8'h58;
  localparam bit [7:0] ADDR_SATURATIONS = 8'h5C;
  localparam bit [7:0] ADDR_ROWS_RETIRED = 8'h60;
  localparam bit [7:0] ADDR_PIXELS_IN = 8'h64;
  localparam bit [7:0] ADDR_STALL_CYCLES = 8'h68;
  localparam bit [7:0] ADDR_PHASE_OFFSET = 8'h74;

  localparam bit [31:0] ID_VALUE = 32'h5652_5301;

  // control and status bits
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_FLUSH = 1;
  localparam int STATUS_READY = 0;
  localparam int STATUS_SWEEP_LOCKED = 1;
  localparam int STATUS_FLUSHING = 2;
  localparam int STATUS_STALLED = 3;
  localparam int SWEEP_TRACK = 8;

  // phase offset of the sine lookup, release 1.2
  localparam bit [31:0] PHASE_OFFSET_MASK = 32'h0000_03FF;

  // A PHASE_OFFSET write loads the register at edge s+2 of its access, one edge before the edge that raises
  // reg_ack, and the lookup of the cycle after that edge is the first to add it. Counted in the bench's cycles,
  // a line popped in the cycle before the acknowledge cycle or later takes the new offset.
  localparam int PHASE_OFFSET_LEAD = 1;

  typedef struct {
    int        line_pixels;
    int        col_step;
    int        split;
    bit [31:0] row_origin;
    bit [15:0] row_scale;
    bit [15:0] depth_center;
    bit [15:0] depth_amp;
  } grid_config_t;

  typedef enum bit [1:0] {
    WORD_IDLE,
    WORD_MARKER,
    WORD_PAYLOAD
  } word_kind_t;

  // Faults that decode as byte 00, except FAULT_DISPARITY7, which decodes as D7.1
  typedef enum bit [3:0] {
    FAULT_NONE,
    FAULT_CODE,
    FAULT_PRIMARY7,
    FAULT_ALTERNATE7,
    FAULT_CONTROL,
    FAULT_DISPARITY,
    FAULT_DISPARITY7,
    FAULT_FGHJ_ZEROS,
    FAULT_FGHJ_ONES,
    FAULT_CROSSED_COLUMNS
  } symbol_fault_t;

  localparam bit [7:0] DISPARITY7_BYTE = 8'h27;

  // D3.1, balanced in both sub-blocks, so that it carries a wrong running disparity into the next word
  localparam bit [7:0] BALANCED_BYTE = 8'h23;

  function automatic bit [7:0] fault_byte(symbol_fault_t fault);
    return fault == FAULT_DISPARITY7 ? DISPARITY7_BYTE : 8'h00;
  endfunction

  typedef struct packed {
    word_kind_t    kind;
    symbol_fault_t fault;
    bit [1:0]      fault_symbol;
    bit [31:0]     data;
  } lane_word_t;

  function automatic grid_config_t reset_config();
    grid_config_t grid;
    grid.line_pixels = 1024;
    grid.col_step = 128;
    grid.split = 0;
    grid.row_origin = 0;
    grid.row_scale = 256;
    grid.depth_center = 0;
    grid.depth_amp = 0;
    return grid;
  endfunction

  function automatic int depth_count(int split);
    return 4 << split;
  endfunction

  function automatic int column_count(int split);
    return ROW_VOXELS / depth_count(split);
  endfunction

  function automatic int words_per_line(int line_pixels);
    return 3 * line_pixels / 32;
  endfunction

  // Sine table and depth

  function automatic int sine_entry(int index);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0;
    value = 32767.0 * $sin(angle);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  // Lookup position p = (phase[31:22] + offset) mod 1024, so q = p[9:8] and i = p[7:0].
  function automatic bit [9:0] lookup_position(bit [31:0] phase, bit [9:0] offset);
    return phase[31:22] + offset;
  endfunction

  function automatic int sine_of_phase(bit [31:0] phase, bit [9:0] offset = 0);
    bit [9:0] position;
    int index;
    position = lookup_position(phase, offset);
    index = int'(position[7:0]);
    case (position[9:8])
      2'd0: return sine_entry(index);
      2'd1: return sine_entry(255 - index);
      2'd2: return -sine_entry(index);
      default: return -sine_entry(255 - index);
    endcase
  endfunction

  function automatic int depth_of_phase(grid_config_t grid, bit [31:0] phase, bit [9:0] offset = 0);
    longint product;
    longint depth;
    longint top;
    product = longint'(sine_of_phase(phase, offset)) * longint'(grid.depth_amp);
    depth = longint'(grid.depth_center) + (product >>> 15);
    top = longint'(depth_count(grid.split)) * 256 - 1;
    if (depth < 0)
      depth = 0;
    if (depth > top)
      depth = top;
    return int'(depth);
  endfunction

  function automatic bit [31:0] row_of_stage(grid_config_t grid, bit [31:0] stage);
    bit [47:0] product;
    product = {16'h0, stage - grid.row_origin} * {32'h0, grid.row_scale};
    return product[39:8];
  endfunction

  // Sweep tracker correction

  function automatic bit [31:0] corrected_increment(bit [31:0] increment, bit [31:0] error, int gain);
    int shifted;
    shifted = int'(error) >>> gain;
    return increment - shifted;
  endfunction

  function automatic bit tracker_locked(bit [31:0] error);
    longint magnitude;
    magnitude = longint'(int'(error));
    if (magnitude < 0)
      magnitude = -magnitude;
    return magnitude < (longint'(1) << 24);
  endfunction

  // Quotient of one record

  function automatic bit [15:0] quotient(int sum, int weight);
    longint value;
    if (weight == 0)
      return 0;
    value = (longint'(sum) * 16) / weight;
    if (value > QUOTIENT_MAX)
      value = QUOTIENT_MAX;
    return value[15:0];
  endfunction

  // Pixels and lane words

  // Pack a line into its bit string and cut it into the lane words of each set.
  function automatic void words_of_line(input int pixels[], output bit [31:0] words[LANE_COUNT][$]);
    int line_words;
    bit string_bits[];
    line_words = words_per_line(pixels.size());
    string_bits = new[line_words * 128];
    foreach (pixels[x])
      for (int b = 0; b < 12; b++)
        string_bits[12 * x + b] = pixels[x][b];
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      words[lane].delete();
      for (int s = 0; s < line_words; s++) begin
        bit [31:0] word;
        for (int b = 0; b < 32; b++)
          word[b] = string_bits[128 * s + 32 * lane + b];
        words[lane].push_back(word);
      end
    end
  endfunction

  // Rebuild the pixels from lane words, as unpack sees them.
  function automatic void pixels_of_words(input bit [31:0] words[LANE_COUNT][$], input int line_pixels,
                                          output int pixels[]);
    bit string_bits[];
    string_bits = new[words_per_line(line_pixels) * 128];
    for (int lane = 0; lane < LANE_COUNT; lane++)
      foreach (words[lane][s])
        for (int b = 0; b < 32; b++)
          string_bits[128 * s + 32 * lane + b] = words[lane][s][b];
    pixels = new[line_pixels];
    foreach (pixels[x]) begin
      pixels[x] = 0;
      for (int b = 0; b < 12; b++)
        pixels[x][b] = string_bits[12 * x + b];
    end
  endfunction

  // Pixels that unpack delivers from the first sets of a line.
  function automatic int pixels_of_sets(int sets);
    return (sets * 128 / (12 * PIXELS)) * PIXELS;
  endfunction

  // 8b/10b encoder

  class vrs_8b10b_encoder;

    bit positive;

    // abcdei codes for negative running disparity, code bit a first
    static const bit [5:0] CODE6[32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
    };

    // fghj codes of data and control symbols for negative running disparity
    static const bit [3:0] DATA4[8] = '{
      4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
    };
    static const bit [3:0] CONTROL4[8] = '{
      4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111
    };

    function new();
      positive = 0;
    endfunction

    static function bit disparity_after6(bit [5:0] code, bit current);
      if ($countones(code) > 3 || code == 6'b000111)
        return 1;
      if ($countones(code) < 3 || code == 6'b111000)
        return 0;
      return current;
    endfunction

    static function bit disparity_after4(bit [3:0] code, bit current);
      if ($countones(code) > 2 || code == 4'b0011)
        return 1;
      if ($countones(code) < 2 || code == 4'b1100)
        return 0;
      return current;
    endfunction

    // Place a code pair in symbol order and carry the disparity it leaves.
    function bit [9:0] raw(bit [5:0] code6, bit [3:0] code4);
      bit [9:0] symbol;
      for (int b = 0; b < 6; b++)
        symbol[b] = code6[5 - b];
      for (int b = 0; b < 4; b++)
        symbol[6 + b] = code4[3 - b];
      positive = disparity_after4(code4, disparity_after6(code6, positive));
      return symbol;
    endfunction

    function bit [9:0] encode(bit [7:0] value, bit control);
      bit [4:0] x;
      bit [2:0] y;
      bit [5:0] code6;
      bit [3:0] code4;
      bit middle;
      bit alternate;
      x = value[4:0];
      y = value[7:5];
      if (control && x == 28)
        code6 = positive ? 6'b110000 : 6'b001111;
      else begin
        code6 = CODE6[x];
        if (positive && ($countones(code6) != 3 || x == 7))
          code6 = ~code6;
      end
      middle = disparity_after6(code6, positive);
      if (control)
        code4 = middle ? ~CONTROL4[y] : CONTROL4[y];
      else begin
        alternate = y == 7 && ((!middle && (x == 17 || x == 18 || x == 20)) ||
                               (middle && (x == 11 || x == 13 || x == 14)));
        code4 = alternate ? 4'b0111 : DATA4[y];
        if (middle && (alternate || y == 0 || y == 3 || y == 4 || y == 7))
          code4 = ~code4;
      end
      return raw(code6, code4);
    endfunction

    // An invalid 6b block whose sub-blocks keep the running disparity consistent.
    function bit [9:0] invalid_symbol();
      return positive ? raw(6'b000011, 4'b1011) : raw(6'b111100, 4'b0100);
    endfunction

    // D0.0 from the column of the other running disparity.
    function bit [9:0] wrong_disparity_symbol();
      return positive ? raw(6'b100111, 4'b0100) : raw(6'b011000, 4'b1011);
    endfunction

    function bit [9:0] fault_symbol(symbol_fault_t fault);
      case (fault)
        FAULT_CODE: return invalid_symbol();

        // D11.P7 and D17.P7, which must take the alternate x.7
        FAULT_PRIMARY7: return positive ? raw(6'b110100, 4'b0001) : raw(6'b100011, 4'b1110);

        // D5.A7, which must take the primary x.7
        FAULT_ALTERNATE7: return positive ? raw(6'b101001, 4'b1000) : raw(6'b101001, 4'b0111);

        FAULT_CONTROL: return encode(8'hBC, 1);
        FAULT_DISPARITY: return wrong_disparity_symbol();

        // D0's 6b block with a 4b block that no code group has
        FAULT_FGHJ_ZEROS: return raw(positive ? 6'b011000 : 6'b100111, 4'b0000);
        FAULT_FGHJ_ONES: return raw(positive ? 6'b011000 : 6'b100111, 4'b1111);

        // D0.0's 6b block with the 4b block of the other column, a code group of neither column
        FAULT_CROSSED_COLUMNS: return positive ? raw(6'b011000, 4'b0100) : raw(6'b100111, 4'b1011);

        // D7.1 from the other column, whose 6b block is one of the two balanced codes with a set disparity
        default: return positive ? raw(6'b111000, 4'b1001) : raw(6'b000111, 4'b1001);
      endcase
    endfunction

    function bit [39:0] encode_word(lane_word_t word);
      bit [39:0] code;
      for (int k = 0; k < 4; k++) begin
        bit [9:0] symbol;
        case (word.kind)
          WORD_IDLE: symbol = encode(8'hBC, 1);
          WORD_MARKER: begin
            if (k == 0)
              symbol = encode(8'hBC, 1);
            else if (k == 1)
              symbol = encode(8'hFB, 1);
            else if (word.fault != FAULT_NONE && word.fault_symbol == k)
              symbol = fault_symbol(word.fault);
            else
              symbol = encode(8'h00, 0);
          end
          default: begin
            if (word.fault != FAULT_NONE && word.fault_symbol == k)
              symbol = fault_symbol(word.fault);
            else
              symbol = encode(word.data[8 * k +: 8], 0);
          end
        endcase
        code[10 * k +: 10] = symbol;
      end
      return code;
    endfunction

  endclass

  // Sensor line as the model takes it

  class vrs_line;
    int        pixels[];
    bit [31:0] stage;
    bit [31:0] phase;
    bit [9:0]  phase_offset = 0;
    int        delivered;

    function new(int line_pixels);
      pixels = new[line_pixels];
      delivered = line_pixels;
    endfunction
  endclass

  // Records of one grid row

  class vrs_row;
    int sums[];
    int weights[];

    function new();
      sums = new[ROW_VOXELS];
      weights = new[ROW_VOXELS];
      foreach (sums[i]) begin
        sums[i] = 0;
        weights[i] = 0;
      end
    endfunction
  endclass

  // Grid, ring and voxel stream

  class vrs_model;
    grid_config_t grid;
    vrs_row       rows[int];
    bit           ring_empty;
    int           base;
    int           top;
    int           flush_low;
    bit [63:0]    expected[$];
    int           late_lines;
    int           skipped_rows;
    int           rows_walked;
    int           saturations;
    int           saturations_paired;
    int           full_quotients;
    longint       pixels_in;
    int           walked[$];

    // PHASE_OFFSET as read back, and each value with the first cycle whose lookup adds it
    bit [9:0]     phase_offset;
    longint       offset_start[$];
    bit [9:0]     offset_value[$];

    // Fewest sts_saturate pulses of each slice over every way its updates may pair, with the state of the
    // slice's last update: the best total with and without that update, its clamp and its column.
    int           fewest_with[SLICE_COUNT];
    int           fewest_without[SLICE_COUNT];
    bit           last_clamped[SLICE_COUNT];
    int           last_column[SLICE_COUNT];

    function new();
      grid = reset_config();
      reset_phase_offset(0);
      clear();
    endfunction

    // A core reset clears PHASE_OFFSET at its assertion. The register is not configuration that clear() keeps
    // for the bench, so the bench calls this at each core reset.
    function void reset_phase_offset(longint cycle);
      phase_offset = 0;
      offset_start.delete();
      offset_value.delete();
      offset_start.push_back(cycle);
      offset_value.push_back(0);
    endfunction

    // Take a PHASE_OFFSET write, given the cycle in which its reg_ack is 1.
    function void write_phase_offset(bit [31:0] data, longint ack_cycle);
      bit [31:0] field;
      field = data & PHASE_OFFSET_MASK;
      phase_offset = field[9:0];
      offset_start.push_back(ack_cycle - PHASE_OFFSET_LEAD);
      offset_value.push_back(phase_offset);
    endfunction

    function bit [31:0] read_phase_offset();
      return {22'h0, phase_offset};
    endfunction

    // Offset that the lookup adds in a cycle, which a line popped in that cycle keeps to its end.
    function bit [9:0] offset_at(longint cycle);
      bit [9:0] value;
      value = 0;
      foreach (offset_start[k])
        if (offset_start[k] <= cycle)
          value = offset_value[k];
      return value;
    endfunction

    // Return to the state after a core reset, keeping the configuration.
    function void clear();
      rows.delete();
      expected.delete();
      walked.delete();
      ring_empty = 1;
      base = 0;
      top = 0;
      late_lines = 0;
      skipped_rows = 0;
      rows_walked = 0;
      saturations = 0;
      saturations_paired = 0;
      full_quotients = 0;
      pixels_in = 0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        fewest_with[s] = 0;
        fewest_without[s] = 0;
        last_clamped[s] = 0;
        last_column[s] = -1;
      end
    endfunction

    // Copy every record and counter, so that two orders of one event can be followed.
    function vrs_model copy();
      vrs_model other;
      other = new();
      other.grid = grid;
      foreach (rows[row]) begin
        vrs_row records;
        records = new();
        records.sums = rows[row].sums;
        records.weights = rows[row].weights;
        other.rows[row] = records;
      end
      other.ring_empty = ring_empty;
      other.base = base;
      other.top = top;
      other.flush_low = flush_low;
      other.expected = expected;
      other.late_lines = late_lines;
      other.skipped_rows = skipped_rows;
      other.rows_walked = rows_walked;
      other.saturations = saturations;
      other.saturations_paired = saturations_paired;
      other.fewest_with = fewest_with;
      other.fewest_without = fewest_without;
      other.last_clamped = last_clamped;
      other.last_column = last_column;
      other.full_quotients = full_quotients;
      other.pixels_in = pixels_in;
      other.walked = walked;
      other.phase_offset = phase_offset;
      other.offset_start = offset_start;
      other.offset_value = offset_value;
      return other;
    endfunction

    function int record_index(int depth, int column);
      return depth * column_count(grid.split) + column;
    endfunction

    function vrs_row row_of(int row);
      if (!rows.exists(row))
        rows[row] = new();
      return rows[row];
    endfunction

    // Emit a row's 512 beats in walk order and free its records.
    function void walk(int row);
      vrs_row records;
      int columns;
      int depths;
      columns = column_count(grid.split);
      depths = depth_count(grid.split);
      records = row_of(row);
      for (int j = 0; j < columns / 4; j++)
        for (int z = 0; z < depths; z++) begin
          bit [63:0] beat;
          for (int s = 0; s < SLICE_COUNT; s++) begin
            int index;
            index = record_index(z, 4 * j + s);
            beat[16 * s +: 16] = quotient(records.sums[index], records.weights[index]);
            if (beat[16 * s +: 16] == 16'hFFFF)
              full_quotients++;
          end
          expected.push_back(beat);
        end
      rows.delete(row);
      walked.push_back(row);
      rows_walked++;
    endfunction

    // Walk the resident rows. With walks pending, a flush right after a line starts from the base at which
    // that line was taken, because rows that the line made retirable stay resident until their walks end.
    function void flush(bit walks_pending = 0);
      int first;
      if (ring_empty)
        return;
      first = walks_pending ? flush_low : base;
      for (int row = base; row < first + 4; row++)
        walk(row);
      ring_empty = 1;
    endfunction

    // Apply one started line: ring rules first, then its pixel groups.
    function void line(vrs_line source);
      bit [31:0] row_fix;
      int        row_low;
      int        row_fraction;
      int        depth_fix;
      int        bank_row[4];
      int        bank_depth[4];
      int        bank_weight[4];
      bit        bank_enable[4];
      bit        any_bank;
      int        columns;

      row_fix = row_of_stage(grid, source.stage);
      row_low = int'(row_fix[31:8]);
      row_fraction = int'(row_fix[7:0]);
      depth_fix = depth_of_phase(grid, source.phase, source.phase_offset);
      pixels_in += source.delivered;

      if (ring_empty) begin
        ring_empty = 0;
        base = row_low;
        top = row_low;
        flush_low = row_low;
      end else if (row_low < top) begin
        late_lines++;
        return;
      end else if (row_low - base >= 4) begin
        for (int row = base; row < base + 4; row++)
          walk(row);
        skipped_rows += row_low - base - 4;
        base = row_low;
        flush_low = row_low;
      end else begin
        flush_low = row_low - 2 > base ? row_low - 2 : base;
        for (int row = base; row < row_low; row++)
          walk(row);
        base = row_low;
      end
      top = row_low;

      // bank rows, depths and weights
      for (int bank = 0; bank < 4; bank++) begin
        int row_parity;
        int depth_parity;
        int row;
        int depth;
        int row_weight;
        int depth_weight;
        row_parity = bank >> 1;
        depth_parity = bank & 1;
        row = (row_low % 2 == row_parity) ? row_low : row_low + 1;
        row_weight = (row == row_low) ? 256 - row_fraction : row_fraction;
        depth = ((depth_fix >> 8) % 2 == depth_parity) ? depth_fix >> 8 : (depth_fix >> 8) + 1;
        depth_weight = (depth == depth_fix >> 8) ? 256 - (depth_fix & 255) : depth_fix & 255;
        bank_row[bank] = row;
        bank_depth[bank] = depth;
        bank_weight[bank] = row_weight * depth_weight;
        bank_enable[bank] = depth < depth_count(grid.split) && bank_weight[bank] != 0;
      end
      any_bank = bank_enable[0] || bank_enable[1] || bank_enable[2] || bank_enable[3];

      // pixel groups, and no pair across the line start
      columns = column_count(grid.split);
      for (int s = 0; s < SLICE_COUNT; s++)
        last_column[s] = -1;
      for (int first = 0; first + PIXELS <= source.delivered; first += PIXELS) begin
        int  column[PIXELS];
        int  fraction[PIXELS];
        for (int p = 0; p < PIXELS; p++) begin
          int position;
          position = (first + p) * grid.col_step;
          column[p] = position >> 8;
          fraction[p] = position & 255;
        end
        for (int s = 0; s < SLICE_COUNT; s++) begin
          int k;
          int c;
          longint sum;
          longint weight;
          bit     clamped;
          clamped = 0;
          k = (s - column[0]) & 3;
          c = column[0] + k;
          sum = 0;
          weight = 0;
          for (int p = 0; p < PIXELS; p++) begin
            int offset;
            int share;
            offset = column[p] - column[0];
            share = (offset == k) ? 256 - fraction[p] : (offset + 1 == k) ? fraction[p] : 0;
            sum += longint'(source.pixels[first + p]) * share;
            weight += share;
          end
          if (c >= columns || weight == 0 || !any_bank) begin
            last_column[s] = -1;
            continue;
          end
          for (int bank = 0; bank < 4; bank++) begin
            vrs_row records;
            int index;
            longint sum_add;
            longint weight_add;
            longint new_sum;
            longint new_weight;
            if (!bank_enable[bank])
              continue;
            records = row_of(bank_row[bank]);
            index = record_index(bank_depth[bank], c);
            sum_add = (sum * bank_weight[bank]) >> 20;
            weight_add = (weight * bank_weight[bank]) >> 20;
            new_sum = records.sums[index] + sum_add;
            new_weight = records.weights[index] + weight_add;
            if (new_sum > SUM_MAX) begin
              new_sum = SUM_MAX;
              clamped = 1;
            end
            if (new_weight > WEIGHT_MAX) begin
              new_weight = WEIGHT_MAX;
              clamped = 1;
            end
            records.sums[index] = int'(new_sum);
            records.weights[index] = int'(new_weight);
          end

          // one count for each slice with a clamped record
          if (clamped)
            saturations++;
          count_pair(s, c, clamped);
        end
      end
    endfunction

    // An update may join the slice's previous one as a pair when both touch one column of one line in
    // consecutive groups. The pair gives one sts_saturate pulse if either clamps, and idle cycles decide which
    // pairs form, so the count lies between the fewest pulses over every pairing and one a clamping update.
    function void count_pair(int slice, int column, bit clamped);
      int alone;
      int paired;
      alone = fewest_with[slice] + int'(clamped);
      if (last_column[slice] == column) begin
        paired = fewest_without[slice] + int'(clamped || last_clamped[slice]);
        if (paired < alone)
          alone = paired;
      end
      saturations_paired += alone - fewest_with[slice];
      fewest_without[slice] = fewest_with[slice];
      fewest_with[slice] = alone;
      last_clamped[slice] = clamped;
      last_column[slice] = column;
    endfunction

  endclass

endpackage
