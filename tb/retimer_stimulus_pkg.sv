package retimer_stimulus_pkg;

  import retimer_model_pkg::*;

  typedef struct {
    bit [127:0] data;
    bit last;
    bit [2:0] user;
    int frame;
    int row;
    int field;
    int index;
    bit stray;
  } beat_t;

  typedef struct {
    bit [63:0] data;
    bit last;
    bit first;
    int frame;
    int row;
    int column;
  } result_t;

  // vector styles
  localparam int STYLE_UNIFORM = 0;
  localparam int STYLE_MIXED = 1;
  localparam int STYLE_VERTICAL = 2;
  localparam int STYLE_HORIZONTAL = 3;
  localparam int STYLE_EXTREME = 4;

  class stimulus;

    // xorshift32, so that every simulator draws the same numbers
    static int unsigned state = 32'h2545_f491;

    static function int unsigned random_word();
      int unsigned x;
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      state = x;
      return x;
    endfunction

    static function void seed(int unsigned value);
      state = value * 32'h9e37_79b9 + 32'h6d2b_79f5;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(random_word());
    endfunction

    static function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    static function int limit(int value, int low, int high);
      return value < low ? low : value > high ? high : value;
    endfunction

    static function bit [31:0] vector_record(int style, int base_vx, int base_vy, int valid_percent,
                                             int flag_percent);
      int vx;
      int vy;
      int conf;
      int pick;

      pick = range(0, 99);
      case (style)
        STYLE_UNIFORM: begin
          vx = range(-1024, 1023);
          vy = range(-256, 255);
        end
        STYLE_VERTICAL: begin
          vx = range(-12, 12);
          if (pick < 70)
            vy = limit(32 * range(-9, 8) + range(-5, 5), -256, 255);
          else if (pick < 85)
            vy = range(-256, 255);
          else
            vy = pick < 92 ? -256 : 255;
        end
        STYLE_HORIZONTAL: begin
          vy = range(-8, 8);
          if (pick < 70)
            vx = limit(32 * range(-33, 32) + range(-5, 5), -1024, 1023);
          else if (pick < 85)
            vx = range(-1024, 1023);
          else
            vx = pick < 92 ? -1024 : 1023;
        end
        default: begin
          if (pick < 60) begin
            vx = base_vx + range(-6, 6);
            vy = base_vy + range(-6, 6);
          end else if (pick < 75) begin
            vx = range(-1024, 1023);
            vy = range(-256, 255);
          end else if (pick < 88) begin
            vx = range(-20, 20);
            vy = range(-20, 20);
          end else if (pick < 94) begin
            vx = range(0, 1) ? -1024 : 1023;
            vy = range(0, 1) ? -256 : 255;
          end else begin
            vx = range(-33, 33);
            vy = 0;
          end
        end
      endcase
      conf = chance(70) ? range(150, 255) : range(0, 255);
      return make_record(vx, vy, conf, chance(valid_percent), chance(flag_percent), chance(flag_percent),
                         range(0, 1));
    endfunction

    // opposed extreme vectors, so that chains cost more than 4095 where candidate 11 finds no next-field record
    static function bit [31:0] extreme_record(int field, int row);
      case (field)
        0: return make_record(-1024, -256, range(0, 40), 1, 1, range(0, 1), range(0, 1));
        1: return make_record(1023, 255, range(0, 12), 1, range(0, 1), range(0, 1), range(0, 1));
        default: return make_record(-1024, -256, range(0, 40), row % 4 == 3, 1, 1, range(0, 1));
      endcase
    endfunction

    static function frame_data make_fields(frame_set_t set, int style, int valid_percent, int flag_percent);
      frame_data frame;
      int base_vx;
      int base_vy;

      frame = new(set);
      base_vx = range(-48, 48);
      base_vy = range(-24, 24);
      for (int field = 0; field < 3; field++)
        for (int row = 0; row < set.height; row++)
          for (int column = 0; column < frame.stored; column++)
            if (style == STYLE_EXTREME)
              frame.put(field, row, column, extreme_record(field, row));
            else
              frame.put(field, row, column, vector_record(style, base_vx, base_vy, valid_percent, flag_percent));
      return frame;
    endfunction

    // occlusion flags in one field alone
    static function frame_data make_flagged_fields(frame_set_t set, int field, int valid_percent, int flag_percent);
      frame_data frame;

      frame = make_fields(set, STYLE_MIXED, valid_percent, 0);
      for (int row = 0; row < set.height; row++)
        for (int column = 0; column < frame.stored; column++) begin
          bit [31:0] record;
          record = frame.get(field, row, column);
          record[29] = chance(flag_percent);
          record[30] = chance(flag_percent);
          frame.put(field, row, column, record);
        end
      return frame;
    endfunction

    static function beat_t stray_beat(int frame, bit start, int field);
      beat_t beat;
      for (int k = 0; k < 4; k++)
        beat.data[32 * k +: 32] = random_word();
      beat.last = range(0, 1);
      beat.user = {start, 2'(field)};
      beat.frame = frame;
      beat.row = -1;
      beat.field = field;
      beat.index = -1;
      beat.stray = 1;
      return beat;
    endfunction

  endclass

  // one frame as offered to the input stream, records beyond the stored width filled with noise
  class frame_tx;
    int id;
    frame_data data;
    beat_t beats[$];
    bit malformed;

    function new(int id, frame_data data);
      int beats_per_row;

      this.id = id;
      this.data = data;
      malformed = 0;
      beats_per_row = (data.stored + 3) / 4;
      for (int row = 0; row < data.set.height; row++)
        for (int field = 0; field < 3; field++)
          for (int index = 0; index < beats_per_row; index++) begin
            beat_t beat;
            for (int k = 0; k < 4; k++) begin
              int column;
              column = 4 * index + k;
              beat.data[32 * k +: 32] = column < data.stored ? data.get(field, row, column) : stimulus::random_word();
            end
            beat.last = index == beats_per_row - 1;
            beat.user = {row == 0 && field == 0 && index == 0, 2'(field)};
            beat.frame = id;
            beat.row = row;
            beat.field = field;
            beat.index = index;
            beat.stray = 0;
            beats.push_back(beat);
          end
    endfunction

    function int find_beat(int row, int field, int index);
      foreach (beats[i])
        if (!beats[i].stray && beats[i].row == row && beats[i].field == field && beats[i].index == index)
          return i;
      return -1;
    endfunction

    function int row_start(int row);
      return find_beat(row, 0, 0);
    endfunction

    function int results();
      return data.set.width * data.set.height;
    endfunction

    // expected output, in raster order
    function void expect_results(ref result_t queue[$]);
      for (int row = 0; row < data.set.height; row++)
        for (int column = 0; column < data.set.width; column++) begin
          result_t item;
          item.data = retimer_model::block_result(data, row, column);
          item.last = column == data.set.width - 1;
          item.first = row == 0 && column == 0;
          item.frame = id;
          item.row = row;
          item.column = column;
          queue.push_back(item);
        end
    endfunction

    // malformed input
    function void insert_stray(int position, bit start, int field);
      malformed = 1;
      beats.insert(position, stimulus::stray_beat(id, start, field));
    endfunction

    function void shorten_row(int row, int field, int index);
      int position;
      int beats_per_row;

      malformed = 1;
      position = find_beat(row, field, index);
      beats_per_row = (data.stored + 3) / 4;
      beats[position].last = 1;
      for (int dropped = index + 1; dropped < beats_per_row; dropped++)
        beats.delete(position + 1);
      for (int column = 4 * (index + 1); column < data.stored; column++)
        data.put(field, row, column, '0);
    endfunction

    function void drop_last(int row, int field);
      int position;
      malformed = 1;
      position = find_beat(row, field, (data.stored + 3) / 4 - 1);
      beats[position].last = 0;
    endfunction
  endclass

endpackage
