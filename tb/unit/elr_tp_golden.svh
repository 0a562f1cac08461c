// the plan's temporal prediction and the order of a pass's beats, for the unit benches

  function automatic int sample(int slot, int component, int x, int y);
    int plane_width;
    int plane_height;
    plane_width = (component == 0) ? WIDTH : WIDTH / 2;
    plane_height = (component == 0) ? HEIGHT : HEIGHT / 2;
    x = (x < 0) ? 0 : ((x > plane_width - 1) ? plane_width - 1 : x);
    y = (y < 0) ? 0 : ((y > plane_height - 1) ? plane_height - 1 : y);
    if (component == 0) return luma[slot][y][x];
    if (component == 1) return blue[slot][y][x];
    return red[slot][y][x];
  endfunction

  int luma_filter [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };
  int chroma_filter [8][4] = '{
    '{0, 64, 0, 0},
    '{-2, 58, 10, -2},
    '{-4, 54, 16, -2},
    '{-6, 46, 28, -4},
    '{-4, 36, 36, -4},
    '{-4, 28, 46, -6},
    '{-2, 16, 54, -4},
    '{-2, 10, 58, -2}
  };

  // the plan's temporal prediction for one sample of a component
  function automatic int predict(int slot, int component, int x, int y, int mv_x, int mv_y);
    int bits;
    int reach;
    int taps;
    int x_int;
    int y_int;
    int x_frac;
    int y_frac;
    int sum;
    int h;
    bits = (component == 0) ? 2 : 3;
    reach = (component == 0) ? 3 : 1;
    taps = (component == 0) ? 8 : 4;
    x_int = x + (mv_x >>> bits);
    y_int = y + (mv_y >>> bits);
    x_frac = mv_x & ((1 << bits) - 1);
    y_frac = mv_y & ((1 << bits) - 1);
    if (x_frac == 0 && y_frac == 0) begin
      return sample(slot, component, x_int, y_int) << 4;
    end
    if (y_frac == 0) begin
      sum = 0;
      for (int k = 0; k < taps; k++) begin
        sum += ((component == 0) ? luma_filter[x_frac][k] : chroma_filter[x_frac][k])
               * sample(slot, component, x_int + k - reach, y_int);
      end
      return sum >>> 2;
    end
    if (x_frac == 0) begin
      sum = 0;
      for (int k = 0; k < taps; k++) begin
        sum += ((component == 0) ? luma_filter[y_frac][k] : chroma_filter[y_frac][k])
               * sample(slot, component, x_int, y_int + k - reach);
      end
      return sum >>> 2;
    end
    sum = 0;
    for (int n = 0; n < taps; n++) begin
      h = 0;
      for (int k = 0; k < taps; k++) begin
        h += ((component == 0) ? luma_filter[x_frac][k] : chroma_filter[x_frac][k])
             * sample(slot, component, x_int + k - reach, y_int + n - reach);
      end
      sum += ((component == 0) ? luma_filter[y_frac][n] : chroma_filter[y_frac][n]) * (h >>> 2);
    end
    return sum >>> 6;
  endfunction

  // expected beats
  typedef struct {
    int value [3];
    int count;
    bit last;
  } beat_t;

  beat_t expected[$];

  task automatic expect_pass(int slot, bit chroma, int x, int y, int w, int h, int mv_x, int mv_y);
    for (int row = 0; row < h; row++) begin
      if (!chroma) begin
        for (int column = 0; column < w; column += LANES) begin
          beat_t beat;
          beat.count = (w - column < LANES) ? w - column : LANES;
          for (int lane = 0; lane < beat.count; lane++) begin
            beat.value[lane] = predict(slot, 0, x + column + lane, y + row, mv_x, mv_y);
          end
          beat.last = (row == h - 1) && (column + LANES >= w);
          expected.push_back(beat);
        end
      end else begin
        // Cb(x), Cb(x + 1), Cr(x), Cr(x + 1) for each pair of columns
        for (int column = 0; column < w; column += 2) begin
          for (int component = 1; component < 3; component++) begin
            if (LANES == 1) begin
              for (int side = 0; side < 2; side++) begin
                beat_t beat;
                beat.count = 1;
                beat.value[0] = predict(slot, component, x + column + side, y + row, mv_x, mv_y);
                beat.last = (row == h - 1) && (column + 2 >= w) && (component == 2) && (side == 1);
                expected.push_back(beat);
              end
            end else begin
              beat_t beat;
              beat.count = 2;
              beat.value[0] = predict(slot, component, x + column, y + row, mv_x, mv_y);
              beat.value[1] = predict(slot, component, x + column + 1, y + row, mv_x, mv_y);
              beat.last = (row == h - 1) && (column + 2 >= w) && (component == 2);
              expected.push_back(beat);
            end
          end
        end
      end
    end
  endtask

  task automatic check_beat(logic [47:0] samples, int count, bit last);
    beat_t beat;
    if (expected.size() == 0) begin
      $display("ERROR: beat with none expected");
      errors++;
      return;
    end
    beat = expected.pop_front();
    if (count != beat.count || last != beat.last) begin
      $display("ERROR: beat count %0d last %0b, expected %0d %0b", count, last, beat.count, beat.last);
      errors++;
    end
    for (int lane = 0; lane < beat.count; lane++) begin
      int got;
      got = int'($signed(samples[16 * lane +: 16])) + 8192;
      checked++;
      if (got != beat.value[lane]) begin
        $display("ERROR: lane %0d p %0d, expected %0d", lane, got, beat.value[lane]);
        errors++;
      end
    end
  endtask
