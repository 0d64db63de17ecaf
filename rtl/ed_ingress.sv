// ----------------------------------------------------------------------------
// ed_ingress.sv - ingress register slice and beat split
// ----------------------------------------------------------------------------

module ed_ingress
  import ed_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_open,

  input  logic [IN_DATA_BITS-1:0] s_tdata,
  input  logic [IN_USER_BITS-1:0] s_tuser,
  input  logic                    s_tvalid,
  output logic                    s_tready,

  output logic                    seg_valid,
  output logic                    cfg_valid,
  output logic [IN_DATA_BITS-1:0] head_data,
  output logic [IN_USER_BITS-1:0] head_user,
  input  logic                    seg_ready
);

  logic                    rst_q;
  logic                    ready_q;
  logic                    main_valid_q;
  logic [IN_DATA_BITS-1:0] main_data_q;
  logic [IN_USER_BITS-1:0] main_user_q;
  logic                    skid_valid_q;
  logic [IN_DATA_BITS-1:0] skid_data_q;
  logic [IN_USER_BITS-1:0] skid_user_q;
  logic                    take;
  logic                    head_pop;
  logic                    main_load;
  logic                    skid_load;

  // local reset stage
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // pin handshake
  assign s_tready = ready_q & port_open;
  assign take     = s_tvalid & s_tready;

  // head split
  assign head_data = main_data_q;
  assign head_user = main_user_q;
  assign seg_valid = main_valid_q & ~main_user_q[0];
  assign cfg_valid = main_valid_q & main_user_q[0];
  assign head_pop  = cfg_valid | (seg_valid & seg_ready);

  // register slice
  assign main_load = head_pop | ~main_valid_q;
  assign skid_load = take & ~main_load;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q | take;
        skid_valid_q <= 1'b0;
        ready_q      <= 1'b1;
      end else if (skid_load) begin
        skid_valid_q <= 1'b1;
        ready_q      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_q <= skid_valid_q ? skid_data_q : s_tdata;
      main_user_q <= skid_valid_q ? skid_user_q : s_tuser;
    end
    if (skid_load) begin
      skid_data_q <= s_tdata;
      skid_user_q <= s_tuser;
    end
  end

endmodule
