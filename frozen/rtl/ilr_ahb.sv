// Configuration registers on AHB-Lite

module ilr_ahb
  import ilr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output cfg_t        cfg,
  output logic        commit_valid,
  output logic [1:0]  commit_flags,
  input  logic        handshake_busy,
  input  logic        status_busy,
  input  logic [3:0]  status_errors
);

  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_BASE_SIZE = 3'd1;
  localparam logic [2:0] INDEX_SCALE = 3'd2;
  localparam logic [2:0] INDEX_OFFSET = 3'd3;
  localparam logic [2:0] INDEX_COMMIT = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;
  localparam logic [2:0] INDEX_ID = 3'd6;
  localparam logic [23:0] ID_CODE = 24'h494C52;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_phase;
  logic [2:0]  write_index;

  logic [2:0]  index;
  logic        transfer;
  logic        mapped;
  logic        bad;
  logic        stall;
  logic        write_done;
  logic        config_clk;
  logic        read_clk;
  logic        read_load;

  logic [1:0]  ctrl_q;
  logic [10:0] width_q;
  logic [10:0] height_q;
  logic [31:0] scale_q;
  logic [31:0] offset_q;

  logic [1:0]  ctrl_next;
  logic [10:0] width_next;
  logic [10:0] height_next;
  logic [31:0] scale_next;
  logic [31:0] offset_next;
  logic [31:0] read_value;

  // decode the address phase
  assign index = haddr[4:2];
  assign transfer = hready && hsel && htrans[1];
  assign mapped = (haddr[11:5] == 7'd0) && (index != 3'd7);
  assign bad = !mapped || (hwrite && (hsize != 3'b010));

  // Writes to CTRL up to COMMIT wait while a commit is stored or in flight,
  // and also behind a COMMIT that completes at this edge.
  assign stall = hwrite && (index <= INDEX_COMMIT) && (handshake_busy || commit_valid);

  // response
  always_ff @(posedge hclk) begin
    if (hrst) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_phase <= 1'b0;
    end else if (!hreadyout_q) begin
      hreadyout_q <= hresp_q || !handshake_busy;
    end else begin
      write_phase <= transfer && hwrite && !bad;
      hreadyout_q <= !(transfer && (bad || stall));
      hresp_q <= transfer && bad;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout_q && transfer && hwrite) begin
      write_index <= index;
    end
  end

  assign write_done = write_phase && hreadyout_q;

  // commit request
  assign commit_valid = write_done && (write_index == INDEX_COMMIT) && (hwdata[1:0] != 2'b00);
  assign commit_flags = hwdata[1:0];

  // next register values, also read back in the same cycle
  always_comb begin
    ctrl_next = ctrl_q;
    width_next = width_q;
    height_next = height_q;
    scale_next = scale_q;
    offset_next = offset_q;
    if (write_done) begin
      case (write_index)
        INDEX_CTRL: ctrl_next = hwdata[1:0];
        INDEX_BASE_SIZE: begin
          width_next = hwdata[10:0];
          height_next = hwdata[26:16];
        end
        INDEX_SCALE: scale_next = hwdata;
        INDEX_OFFSET: offset_next = hwdata;
        default: ;
      endcase
    end
  end

  // configuration registers
  ilr_icg u_icg_config (
    .clk     (hclk),
    .en      (hrst || (write_done && (write_index < INDEX_COMMIT))),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (hrst) begin
      ctrl_q <= '0;
      width_q <= '0;
      height_q <= '0;
      scale_q <= '0;
      offset_q <= '0;
    end else begin
      ctrl_q <= ctrl_next;
      width_q <= width_next;
      height_q <= height_next;
      scale_q <= scale_next;
      offset_q <= offset_next;
    end
  end

  // read data
  always_comb begin
    case (index)
      INDEX_CTRL: read_value = {30'd0, ctrl_next};
      INDEX_BASE_SIZE: read_value = {5'd0, height_next, 5'd0, width_next};
      INDEX_SCALE: read_value = scale_next;
      INDEX_OFFSET: read_value = offset_next;
      INDEX_STATUS: read_value = {20'd0, status_errors, 7'd0, status_busy || commit_valid};
      INDEX_ID: read_value = {ID_CODE, 8'(LANES)};
      default: read_value = '0;
    endcase
  end

  // The enable comes from the address phase inputs, whose 1.5 ns budget
  // leaves more than 1.5 ns of the fabric period for the gate.
  assign read_load = hreadyout_q && transfer && !hwrite;

  ilr_icg u_icg_read (
    .clk     (hclk),
    .en      (hrst || read_load),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (hrst) begin
      hrdata_q <= '0;
    end else if (read_load) begin
      hrdata_q <= mapped ? read_value : '0;
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // configuration to the handshake
  assign cfg.el1_en = ctrl_q[1];
  assign cfg.el0_en = ctrl_q[0];
  assign cfg.height = height_q;
  assign cfg.width = width_q;
  assign cfg.scale_y = scale_q[31:16];
  assign cfg.scale_x = scale_q[15:0];
  assign cfg.off_cy = offset_q[31:24];
  assign cfg.off_cx = offset_q[23:16];
  assign cfg.off_ly = offset_q[15:8];
  assign cfg.off_lx = offset_q[7:0];

endmodule
