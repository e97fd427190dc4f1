package retimer_model_pkg;

  typedef struct {
    int width;
    int margin;
    bit left_edge;
    bit right_edge;
    int height;
    int phase;
    int cost_limit;
    int conf_limit;
    bit ignore_past_flags;
  } frame_set_t;

  // candidate offsets and penalties
  localparam int CANDIDATES = 12;
  localparam int CANDIDATE_DX[CANDIDATES] = '{0, -1, 1, 0, 0, -1, 1, -1, 1, -2, 2, 0};
  localparam int CANDIDATE_DY[CANDIDATES] = '{0, 0, 0, -1, 1, -1, -1, 1, 1, 0, 0, 0};
  localparam int CANDIDATE_PEN[CANDIDATES] = '{0, 8, 8, 8, 8, 16, 16, 16, 16, 24, 24, 32};

  // record fields
  function automatic int record_vx(bit [31:0] record);
    return int'($signed(record[10:0]));
  endfunction

  function automatic int record_vy(bit [31:0] record);
    return int'($signed(record[19:11]));
  endfunction

  function automatic int record_conf(bit [31:0] record);
    return int'(record[27:20]);
  endfunction

  function automatic bit [31:0] make_record(int vx, int vy, int conf, bit valid, bit covered, bit uncovered,
                                            bit spare);
    bit [31:0] record;
    record[10:0] = vx[10:0];
    record[19:11] = vy[8:0];
    record[27:20] = conf[7:0];
    record[28] = valid;
    record[29] = covered;
    record[30] = uncovered;
    record[31] = spare;
    return record;
  endfunction

  // vector fields of one frame as stored in the band, zero records where a short row ended
  class frame_data;
    frame_set_t set;
    int stored;
    bit [31:0] past[];
    bit [31:0] current[];
    bit [31:0] next[];

    function new(frame_set_t set);
      this.set = set;
      stored = set.width + 2 * set.margin;
      past = new[set.height * stored];
      current = new[set.height * stored];
      next = new[set.height * stored];
    endfunction

    function bit [31:0] get(int field, int row, int column);
      int index;
      index = row * stored + column;
      if (field == 0)
        return past[index];
      if (field == 1)
        return current[index];
      return next[index];
    endfunction

    function void put(int field, int row, int column, bit [31:0] record);
      int index;
      index = row * stored + column;
      if (field == 0)
        past[index] = record;
      else if (field == 1)
        current[index] = record;
      else
        next[index] = record;
    endfunction
  endclass

  // reference model of the function
  class retimer_model;

    static function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    static function int absolute(int value);
      return value < 0 ? -value : value;
    endfunction

    static function int occlusion_count(bit [31:0] record);
      return int'(record[29]) + int'(record[30]);
    endfunction

    // result of output block (row, output column)
    static function bit [63:0] block_result(frame_data frame, int row, int output_column);
      frame_set_t set;
      int column;
      int row_low;
      int row_high;
      int column_low;
      int column_high;
      bit found;
      int best_cost;
      int best_candidate;
      bit [31:0] best_a;
      bit [31:0] best_b;
      bit [31:0] best_c;
      int best_vx;
      int best_vy;
      bit [63:0] result;

      set = frame.set;
      column = set.margin + output_column;

      // lookup window
      row_low = row - 3 < 0 ? 0 : row - 3;
      row_high = row + 3 > set.height - 1 ? set.height - 1 : row + 3;
      column_low = column - set.margin;
      if (set.left_edge && column_low < set.margin)
        column_low = set.margin;
      column_high = column + set.margin;
      if (set.right_edge) begin
        if (column_high > set.margin + set.width - 1)
          column_high = set.margin + set.width - 1;
      end else if (column_high > 2 * set.margin + set.width - 1) begin
        column_high = 2 * set.margin + set.width - 1;
      end

      found = 0;
      best_cost = 0;
      best_candidate = 0;
      best_a = 0;
      best_b = 0;
      best_c = 0;
      best_vx = 0;
      best_vy = 0;

      for (int k = 0; k < CANDIDATES; k++) begin
        int x1;
        int y1;
        int x2;
        int y2;
        int x3;
        int y3;
        int v0x;
        int v0y;
        int bx;
        int by;
        int cx;
        int cy;
        int cost;
        int flags;
        bit [31:0] a;
        bit [31:0] b;
        bit [31:0] c;

        // current field
        x1 = clamp(column + CANDIDATE_DX[k], column_low, column_high);
        y1 = clamp(row + CANDIDATE_DY[k], row_low, row_high);
        a = frame.get(1, y1, x1);
        v0x = k == 11 ? 0 : record_vx(a);
        v0y = k == 11 ? 0 : record_vy(a);

        // next field along v0
        x2 = clamp(x1 + ((4 + (v0x >>> 2)) >>> 3), column_low, column_high);
        y2 = clamp(y1 + ((4 + (v0y >>> 2)) >>> 3), row_low, row_high);
        b = frame.get(2, y2, x2);
        bx = record_vx(b);
        by = record_vy(b);

        // past field against the next field's vector
        x3 = clamp(x1 + ((4 - (bx >>> 2)) >>> 3), column_low, column_high);
        y3 = clamp(y1 + ((4 - (by >>> 2)) >>> 3), row_low, row_high);
        c = frame.get(0, y3, x3);
        cx = record_vx(c);
        cy = record_vy(c);

        if (!(a[28] && b[28] && c[28]))
          continue;

        flags = occlusion_count(b) + occlusion_count(c);
        cost = absolute(v0x - bx) + absolute(v0y - by) + absolute(v0x - cx) + absolute(v0y - cy)
             + ((255 - record_conf(a)) >> 2) + 64 * flags + CANDIDATE_PEN[k];
        if (cost > 4095)
          cost = 4095;

        if (!found || cost < best_cost) begin
          found = 1;
          best_cost = cost;
          best_candidate = k;
          best_a = a;
          best_b = b;
          best_c = c;
          best_vx = v0x;
          best_vy = v0y;
        end
      end

      result = '0;
      if (found) begin
        int px;
        int py;
        int conf;
        int scaled_cost;
        int vetoes;
        bit foreground;

        px = (best_vx * set.phase) >>> 6;
        py = (best_vy * set.phase) >>> 6;
        conf = record_conf(best_a);
        if (record_conf(best_b) < conf)
          conf = record_conf(best_b);
        if (record_conf(best_c) < conf)
          conf = record_conf(best_c);
        scaled_cost = best_cost >> 4;
        if (scaled_cost > 255)
          scaled_cost = 255;
        vetoes = occlusion_count(best_a) + occlusion_count(best_b);
        if (!(set.ignore_past_flags && set.phase >= 32))
          vetoes += occlusion_count(best_c);
        foreground = scaled_cost <= set.cost_limit && conf >= set.conf_limit && vetoes == 0;

        result[10:0] = best_vx[10:0];
        result[19:11] = best_vy[8:0];
        result[30:20] = px[10:0];
        result[39:31] = py[8:0];
        result[47:40] = conf[7:0];
        result[55:48] = scaled_cost[7:0];
        result[59:56] = best_candidate[3:0];
        result[60] = foreground;
        result[61] = 1'b1;
        result[62] = best_a[29];
        result[63] = best_a[30];
      end
      return result;
    endfunction

  endclass

endpackage
