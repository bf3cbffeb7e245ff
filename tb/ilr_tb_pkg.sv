// Resampler testbench arithmetic

package ilr_tb_pkg;

  localparam int LANES = 4;
  localparam int LUMA_CREDITS = 21;
  localparam int CHROMA_CREDITS = 9;
  localparam logic [31:0] ID_VALUE = 32'h494C_5204;

  // register addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_BASE_SIZE = 12'h004;
  localparam logic [11:0] REG_SCALE = 12'h008;
  localparam logic [11:0] REG_OFFSET = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ID = 12'h018;

  // STATUS bits
  localparam logic [31:0] COMMIT_BUSY = 32'h0000_0001;
  localparam logic [31:0] ERR_CHROMA_HEIGHT = 32'h0000_0100;
  localparam logic [31:0] ERR_BAND = 32'h0000_0200;
  localparam logic [31:0] ERR_BASE_ROW = 32'h0000_0400;
  localparam logic [31:0] ERR_REQUEST = 32'h0000_0800;
  localparam logic [31:0] ERR_ZERO = 32'h0000_1000;
  localparam logic [31:0] ERR_ALL = 32'h0000_1F00;

  // one picture configuration, as committed
  typedef struct {
    int enable;
    int width;
    int height;
    int scale_x;
    int scale_y;
    int luma_x;
    int luma_y;
    int chroma_x;
    int chroma_y;
  } config_t;

  // one request, as presented or as served
  typedef struct {
    int x;
    int y;
    int w;
    int h;
    int plane;
    int last;
  } request_t;

  // Rec. ITU-T H.265, Annex H, luma upsampling filter coefficients
  function automatic int luma_tap(int phase, int k);
    int table_row [0:7];
    case (phase)
      0: table_row = '{0, 0, 0, 64, 0, 0, 0, 0};
      1: table_row = '{0, 1, -3, 63, 4, -2, 1, 0};
      2: table_row = '{-1, 2, -5, 62, 8, -3, 1, 0};
      3: table_row = '{-1, 3, -8, 60, 13, -4, 1, 0};
      4: table_row = '{-1, 4, -10, 58, 17, -5, 1, 0};
      5: table_row = '{-1, 4, -11, 52, 26, -8, 3, -1};
      6: table_row = '{-1, 3, -9, 47, 31, -10, 4, -1};
      7: table_row = '{-1, 4, -11, 45, 34, -10, 4, -1};
      8: table_row = '{-1, 4, -11, 40, 40, -11, 4, -1};
      9: table_row = '{-1, 4, -10, 34, 45, -11, 4, -1};
      10: table_row = '{-1, 4, -10, 31, 47, -9, 3, -1};
      11: table_row = '{-1, 3, -8, 26, 52, -11, 4, -1};
      12: table_row = '{0, 1, -5, 17, 58, -10, 4, -1};
      13: table_row = '{0, 1, -4, 13, 60, -8, 3, -1};
      14: table_row = '{0, 1, -3, 8, 62, -5, 2, -1};
      default: table_row = '{0, 1, -2, 4, 63, -3, 1, 0};
    endcase
    return table_row[k];
  endfunction

  // Rec. ITU-T H.265, Annex H, chroma upsampling filter coefficients
  function automatic int chroma_tap(int phase, int k);
    int table_row [0:3];
    case (phase)
      0: table_row = '{0, 64, 0, 0};
      1: table_row = '{-2, 62, 4, 0};
      2: table_row = '{-2, 58, 10, -2};
      3: table_row = '{-4, 56, 14, -2};
      4: table_row = '{-4, 54, 16, -2};
      5: table_row = '{-6, 52, 20, -2};
      6: table_row = '{-6, 46, 28, -4};
      7: table_row = '{-4, 42, 30, -4};
      8: table_row = '{-4, 36, 36, -4};
      9: table_row = '{-4, 30, 42, -4};
      10: table_row = '{-4, 28, 46, -6};
      11: table_row = '{-2, 20, 52, -6};
      12: table_row = '{-2, 16, 54, -4};
      13: table_row = '{-2, 14, 56, -4};
      14: table_row = '{-2, 10, 58, -2};
      default: table_row = '{0, 4, 62, -2};
    endcase
    return table_row[k];
  endfunction

  function automatic bit is_chroma(int plane);
    return plane == 1 || plane == 2;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int signed8(int value);
    value = value & 255;
    return value >= 128 ? value - 256 : value;
  endfunction

  function automatic int plane_width(config_t cfg, int plane);
    return is_chroma(plane) ? cfg.width / 2 : cfg.width;
  endfunction

  function automatic int plane_height(config_t cfg, int plane);
    return is_chroma(plane) ? cfg.height / 2 : cfg.height;
  endfunction

  // 1/16-sample reference position
  function automatic int pos16(int p, int scale, int offset);
    longint product;
    product = longint'(p) * longint'(scale) + 2048;
    return int'(product >>> 12) + offset;
  endfunction

  function automatic int column_pos16(config_t cfg, int plane, int x);
    return pos16(x, cfg.scale_x, is_chroma(plane) ? cfg.chroma_x : cfg.luma_x);
  endfunction

  function automatic int row_pos16(config_t cfg, int plane, int y);
    return pos16(y, cfg.scale_y, is_chroma(plane) ? cfg.chroma_y : cfg.luma_y);
  endfunction

  // serve a request: fixed fields and the error bits they set
  function automatic request_t serve(input request_t request, output logic [31:0] errors);
    request_t served = request;
    errors = 0;
    if (served.plane == 3) begin
      served.plane = 0;
      errors |= ERR_REQUEST;
    end
    if (served.w == 0 || served.w > 16) begin
      served.w = clamp(served.w, 1, 16);
      errors |= ERR_REQUEST;
    end
    if (served.h == 0 || served.h > 16) begin
      served.h = clamp(served.h, 1, 16);
      errors |= ERR_REQUEST;
    end
    if (is_chroma(served.plane) && served.h > 8) begin
      served.h = 8;
      errors |= ERR_CHROMA_HEIGHT;
    end
    return served;
  endfunction

  function automatic int band_of(int plane, int y);
    return is_chroma(plane) ? y >>> 3 : y >>> 4;
  endfunction

  // last base row that must be written before a served request can start
  function automatic int window_last_row(config_t cfg, request_t served);
    int below = is_chroma(served.plane) ? 2 : 4;
    int row = (row_pos16(cfg, served.plane, served.y + served.h - 1) >>> 4) + below;
    return clamp(row, 0, plane_height(cfg, served.plane) - 1);
  endfunction

  // First luma and chroma rows that the base can never send while a core holds band b: a whole
  // buffer below the core's first held row of the plane, or, in the base order, the row after
  // the other plane's end (luma row 2c + 2 follows chroma row c, chroma row c follows luma row
  // 2c + 1)
  function automatic int row_end(config_t cfg, int plane, int band);
    int luma_first = clamp((row_pos16(cfg, 0, 16 * band) >>> 4) - 3, 0, plane_height(cfg, 0) - 1);
    int chroma_first = clamp((row_pos16(cfg, 1, 8 * band) >>> 4) - 1, 0, plane_height(cfg, 1) - 1);
    int luma_end = luma_first + LUMA_CREDITS;
    int chroma_end = chroma_first + CHROMA_CREDITS;
    if (is_chroma(plane)) return chroma_end < (luma_end >> 1) ? chroma_end : luma_end >> 1;
    return luma_end < 2 * chroma_end + 2 ? luma_end : 2 * chroma_end + 2;
  endfunction

  // A request across a band edge is answered with zeros when its last window row, clamped to
  // the picture, is a row that the base can never send while its core holds band b.
  function automatic bit zero_answer(config_t cfg, request_t served, int band);
    int height = plane_height(cfg, served.plane);
    int bottom;
    int limit;
    if (band_of(served.plane, served.y) == band_of(served.plane, served.y + served.h - 1)) return 1'b0;
    bottom = (row_pos16(cfg, served.plane, served.y + served.h - 1) >>> 4) + (is_chroma(served.plane) ? 2 : 4);
    limit = row_end(cfg, served.plane, band);
    return bottom >= limit && height > limit;
  endfunction

  // generated base samples: a hash, with a quarter of them at each extreme
  function automatic int base_sample(int seed, int picture, int plane, int row, int column);
    int unsigned hash;
    hash = 32'h9E37_79B9 * (seed + 1);
    hash ^= (picture * 32'h85EB_CA6B) ^ (plane * 32'hC2B2_AE35);
    hash ^= row * 32'h27D4_EB2F;
    hash = (hash ^ (hash >> 15)) * 32'h2C1B_3C6D;
    hash ^= column * 32'h1656_67B1;
    hash = (hash ^ (hash >> 12)) * 32'h297A_2D39;
    hash ^= hash >> 15;
    case (hash[31:30])
      2'd0: return 0;
      2'd1: return 1023;
      default: return int'(hash[9:0]);
    endcase
  endfunction

  // One output sample of a generated picture. Columns from stale_column on of luma row
  // stale_row hold the samples of row stale_row - 21, which used the same buffer row.
  function automatic int out_sample(config_t cfg, int seed, int picture, int plane, int x, int y,
                                    int stale_row = -1, int stale_column = 0);
    bit chroma = is_chroma(plane);
    int taps = chroma ? 4 : 8;
    int half = chroma ? 1 : 3;
    int last_column = plane_width(cfg, plane) - 1;
    int last_row = plane_height(cfg, plane) - 1;
    int column_pos = column_pos16(cfg, plane, x);
    int row_pos = row_pos16(cfg, plane, y);
    int column_ref = column_pos >>> 4;
    int column_phase = column_pos & 15;
    int row_ref = row_pos >>> 4;
    int row_phase = row_pos & 15;
    longint vertical = 0;
    for (int k = 0; k < taps; k++) begin
      int row = clamp(row_ref - half + k, 0, last_row);
      int horizontal = 0;
      int row_tap = chroma ? chroma_tap(row_phase, k) : luma_tap(row_phase, k);
      for (int m = 0; m < taps; m++) begin
        int column = clamp(column_ref - half + m, 0, last_column);
        int column_tap = chroma ? chroma_tap(column_phase, m) : luma_tap(column_phase, m);
        int source_row = row;
        if (plane == 0 && row == stale_row && column >= stale_column) source_row = row - LUMA_CREDITS;
        horizontal += column_tap * base_sample(seed, picture, plane, source_row, column);
      end
      horizontal = horizontal >>> 2;
      vertical += longint'(row_tap) * longint'(horizontal);
    end
    return clamp(int'((vertical + 512) >>> 10), 0, 1023);
  endfunction

  // xorshift step, so that a seed gives the same traffic in every simulator
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
