// Register block on clk, served by the APB bridge through a toggle handshake.
// A request is taken when the synchronized request toggle differs from the
// acknowledge, register accesses finish in that cycle and table accesses
// finish on tbl_ack. Each finish flips the acknowledge with the response
// already in place, and while rst is high the acknowledge follows the request.
module wcg_apb_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  output logic        acknowledge,
  input  logic        hold_write,
  input  logic [9:0]  hold_address,
  input  logic [31:0] hold_wdata,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        enable,
  input  logic        engine_idle,
  input  logic        error_set,
  input  logic [7:0]  error_id,
  input  logic        pivot_set,
  input  logic [7:0]  pivot_id,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata
);

  localparam logic [7:0] LANE_COUNT = LANES[7:0];
  localparam logic [31:0] INFO = {8'd1, 8'd48, 8'd16, LANE_COUNT};

  logic        access;
  logic        select_info;
  logic        select_ctrl;
  logic        select_status;
  logic        select_table;
  logic        table_open;
  logic        table_high;
  logic        table_go;
  logic        stage_write;
  logic        refused;
  logic        finish;
  logic [31:0] register_rdata;
  logic        range_error;
  logic        pivot_floor;
  logic [7:0]  error_id_seen;
  logic [7:0]  pivot_id_seen;
  logic [31:0] staged_low;
  logic [31:0] staged_high;
  logic        read_high;

  // decode
  assign access = request != acknowledge && !tbl_req;
  assign select_info = hold_address == 10'h000;
  assign select_ctrl = hold_address == 10'h001;
  assign select_status = hold_address == 10'h002;
  assign select_table = hold_address[9];
  assign table_open = !enable && engine_idle;
  assign table_high = hold_address[0];
  assign refused = !(select_info || select_ctrl || select_status || (select_table && table_open));
  assign stage_write = access && select_table && table_open && hold_write && !table_high;
  assign table_go = access && select_table && table_open && !(hold_write && !table_high);
  assign finish = (access && !table_go) || (tbl_req && tbl_ack);

  always_comb begin
    register_rdata = '0;
    if (!hold_write) begin
      if (select_info) begin
        register_rdata = INFO;
      end
      if (select_ctrl) begin
        register_rdata = {31'd0, enable};
      end
      if (select_status) begin
        register_rdata = {8'd0, pivot_id_seen, error_id_seen, 5'd0, pivot_floor, range_error, engine_idle};
      end
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= request;
    end else if (finish) begin
      acknowledge <= !acknowledge;
    end
  end

  // The response words change only on the edge that flips the acknowledge,
  // so they hold while it crosses and until the bridge has taken them. In
  // reset the flag is set only for an access that the reset drops, on the
  // edge whose acknowledge answers it; an answer already given keeps its
  // flag even if the bridge has not yet seen rst.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (request != acknowledge) begin
        response_error <= 1'b1;
      end
    end else if (access && !table_go) begin
      response_error <= refused;
    end else if (tbl_req && tbl_ack) begin
      response_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !table_go) begin
      response_rdata <= register_rdata;
    end else if (tbl_req && tbl_ack) begin
      if (tbl_we) begin
        response_rdata <= '0;
      end else if (read_high) begin
        response_rdata <= tbl_rdata[63:32];
      end else begin
        response_rdata <= tbl_rdata[31:0];
      end
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (access && select_ctrl && hold_write) begin
      enable <= hold_wdata[0];
    end
  end

  // STATUS flags, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      range_error <= 1'b0;
    end else if (error_set) begin
      range_error <= 1'b1;
    end else if (access && select_status && hold_write && hold_wdata[1]) begin
      range_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_floor <= 1'b0;
    end else if (pivot_set) begin
      pivot_floor <= 1'b1;
    end else if (access && select_status && hold_write && hold_wdata[2]) begin
      pivot_floor <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_id_seen <= '0;
    end else if (error_set) begin
      error_id_seen <= error_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_id_seen <= '0;
    end else if (pivot_set) begin
      pivot_id_seen <= pivot_id;
    end
  end

  // table staging
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_low <= '0;
    end else if (stage_write) begin
      staged_low <= hold_wdata;
    end
  end

  // table port
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
      tbl_we <= 1'b0;
    end else if (table_go) begin
      tbl_req <= 1'b1;
      tbl_we <= hold_write;
    end else if (tbl_ack) begin
      tbl_req <= 1'b0;
    end
  end

  // The half is kept here, so nothing from pclk is read when tbl_ack arrives.
  always_ff @(posedge clk) begin
    if (table_go) begin
      tbl_addr <= hold_address[8:1];
      read_high <= table_high;
    end
    if (table_go && hold_write) begin
      staged_high <= hold_wdata;
    end
  end

  assign tbl_wdata = {staged_high, staged_low};

endmodule
