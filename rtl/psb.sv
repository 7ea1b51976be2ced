module psb #(
  parameter int OB_ENTRIES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xbar_in_valid,
  output logic         xbar_in_ready,
  input  logic [10:0]  xbar_in_tag,
  input  logic [255:0] xbar_in_data,
  output logic         epi_out_valid,
  input  logic         epi_out_ready,
  output logic [12:0]  epi_out_tag,
  output logic [255:0] epi_out_data,
  output logic         err_valid,
  output logic [2:0]   err_code,
  input  logic         bcast_in_valid,
  input  logic [511:0] bcast_in_data,
  output logic         bcast_out_valid,
  output logic [511:0] bcast_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // the chains are stitched after placement
  assign scan_out = 16'd0;

  logic reset;
  logic skid_nonempty;

  psb_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // activity gate
  // everything but the port-facing flops, the port-enabled gates, the broadcast stages and the SRAM
  // clocks sits behind it. Its enable comes from registers only, each set a cycle before the logic
  // behind it needs a clock edge, so no cycle is lost when the block wakes.
  logic active;
  logic active_clk;
  logic ctrl_busy;
  logic ob_busy;
  logic adder_busy;
  logic [1:0] bank_busy;
  logic egress_busy;

  assign active = reset || skid_nonempty || ctrl_busy || ob_busy || adder_busy || (bank_busy != 2'b00) || egress_busy;

  psb_clock_gate activity_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  // ingress
  logic         skid_valid;
  logic [10:0]  skid_tag;
  logic [255:0] skid_data;
  logic         skid_pop;

  psb_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(xbar_in_valid),
    .in_tag(xbar_in_tag),
    .in_data(xbar_in_data),
    .in_ready(xbar_in_ready),
    .pop(skid_pop),
    .head_valid(skid_valid),
    .head_tag(skid_tag),
    .head_data(skid_data),
    .nonempty(skid_nonempty)
  );

  // control
  logic                  ob_head_valid;
  logic                  ob_head2_valid;
  logic [9:0]            ob_head2_tag;
  logic [255:0]          ob_head2_data;
  logic                  ob_head2_pop;
  logic [9:0]            ob_head_tag;
  logic [255:0]          ob_head_data;
  logic                  ob_landing_valid;
  logic [OB_ENTRIES-1:0] ob_reserve_choice;
  logic                  ob_free_two;
  logic                  ob_free_three;
  logic                  ob_landing_take;
  logic                  ob_head_pop;
  logic                  ob_reserve_take;
  logic [OB_ENTRIES-1:0] ob_sum_write;
  logic [OB_ENTRIES-1:0] ob_sum_release;
  logic [OB_ENTRIES-1:0] ob_link;
  logic [255:0]          ob_link_data;
  logic                  grant_load;
  logic                  take_head;
  logic                  take_head2;
  logic                  stage2_load;
  logic                  stage3_load;
  logic [1:0]            bank_load;
  logic [1:0]            bank_write;
  logic [1:0]            bank_use_sum;
  logic [7:0]            bank0_address;
  logic [7:0]            bank1_address;
  logic                  operand_load;
  logic                  a_from_bank0;
  logic                  a_from_sum;
  logic                  b_from_bank1;
  logic                  b_from_ob;
  logic                  arrive;
  logic [12:0]           arrive_tag;
  logic                  depart;

  psb_ctrl #(
    .OB_ENTRIES(OB_ENTRIES)
  ) u_ctrl (
    .clk(clk),
    .active_clk(active_clk),
    .active(active),
    .busy(ctrl_busy),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .skid_valid(skid_valid),
    .skid_tag(skid_tag),
    .skid_four_slices(skid_data[0]),
    .skid_tile(skid_data[15:8]),
    .skid_nonempty(skid_nonempty),
    .skid_pop(skid_pop),
    .ob_head_valid(ob_head_valid),
    .ob_head_tag(ob_head_tag),
    .ob_head2_valid(ob_head2_valid),
    .ob_head2_tag(ob_head2_tag),
    .ob_landing_valid(ob_landing_valid),
    .ob_reserve_choice(ob_reserve_choice),
    .ob_free_two(ob_free_two),
    .ob_free_three(ob_free_three),
    .ob_landing_take(ob_landing_take),
    .ob_head_pop(ob_head_pop),
    .ob_head2_pop(ob_head2_pop),
    .ob_reserve_take(ob_reserve_take),
    .ob_sum_write(ob_sum_write),
    .ob_sum_release(ob_sum_release),
    .ob_link(ob_link),
    .grant_load(grant_load),
    .take_head(take_head),
    .take_head2(take_head2),
    .stage2_load(stage2_load),
    .stage3_load(stage3_load),
    .bank_load(bank_load),
    .bank_write(bank_write),
    .bank_use_sum(bank_use_sum),
    .bank0_address(bank0_address),
    .bank1_address(bank1_address),
    .operand_load(operand_load),
    .a_from_bank0(a_from_bank0),
    .a_from_sum(a_from_sum),
    .b_from_bank1(b_from_bank1),
    .b_from_ob(b_from_ob),
    .arrive(arrive),
    .arrive_tag(arrive_tag),
    .depart(depart),
    .err_valid(err_valid),
    .err_code(err_code)
  );

  // ordering buffer
  logic [255:0] sum;

  psb_ob #(
    .OB_ENTRIES(OB_ENTRIES)
  ) u_ob (
    .clk(active_clk),
    .busy(ob_busy),
    .reset(reset),
    .scan_en(scan_en),
    .skid_nonempty(skid_nonempty),
    .skid_tag(skid_tag[9:0]),
    .skid_data(skid_data),
    .landing_take(ob_landing_take),
    .landing_valid(ob_landing_valid),
    .head_valid(ob_head_valid),
    .head_tag(ob_head_tag),
    .head_data(ob_head_data),
    .head_pop(ob_head_pop),
    .head2_valid(ob_head2_valid),
    .head2_tag(ob_head2_tag),
    .head2_data(ob_head2_data),
    .head2_pop(ob_head2_pop),
    .reserve_choice(ob_reserve_choice),
    .free_two(ob_free_two),
    .free_three(ob_free_three),
    .reserve_take(ob_reserve_take),
    .sum_write(ob_sum_write),
    .sum_data(sum),
    .sum_release(ob_sum_release),
    .link(ob_link),
    .link_data(ob_link_data)
  );

  // beat data from G to the adder
  logic [255:0] grant_data;
  logic [255:0] stage3_data;

  psb_beat_pipe u_beat_pipe (
    .clk(active_clk),
    .scan_en(scan_en),
    .grant_load(grant_load),
    .take_head(take_head),
    .take_head2(take_head2),
    .head_data(ob_head_data),
    .head2_data(ob_head2_data),
    .skid_data(skid_data),
    .stage2_load(stage2_load),
    .stage3_load(stage3_load),
    .grant_data(grant_data),
    .stage3_data(stage3_data)
  );

  // banks
  logic [255:0] bank0_data;
  logic [255:0] bank1_data;

  psb_bank u_bank0 (
    .clk(active_clk),
    .sram_clk(clk),
    .busy(bank_busy[0]),
    .reset(reset),
    .scan_en(scan_en),
    .load(bank_load[0]),
    .write(bank_write[0]),
    .use_sum(bank_use_sum[0]),
    .address(bank0_address),
    .beat_data(grant_data),
    .sum_data(sum),
    .read_data(bank0_data)
  );

  psb_bank u_bank1 (
    .clk(active_clk),
    .sram_clk(clk),
    .busy(bank_busy[1]),
    .reset(reset),
    .scan_en(scan_en),
    .load(bank_load[1]),
    .write(bank_write[1]),
    .use_sum(bank_use_sum[1]),
    .address(bank1_address),
    .beat_data(grant_data),
    .sum_data(sum),
    .read_data(bank1_data)
  );

  // adder
  psb_adder u_adder (
    .clk(active_clk),
    .busy(adder_busy),
    .reset(reset),
    .scan_en(scan_en),
    .operand_load(operand_load),
    .a_from_bank0(a_from_bank0),
    .a_from_sum(a_from_sum),
    .b_from_bank1(b_from_bank1),
    .b_from_ob(b_from_ob),
    .beat_data(stage3_data),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .ob_data(ob_link_data),
    .sum(sum)
  );

  // egress
  psb_egress u_egress (
    .clk(clk),
    .active_clk(active_clk),
    .busy(egress_busy),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .arrive(arrive),
    .arrive_tag(arrive_tag),
    .arrive_data(sum),
    .out_ready(epi_out_ready),
    .out_valid(epi_out_valid),
    .out_tag(epi_out_tag),
    .out_data(epi_out_data),
    .depart(depart)
  );

  // broadcast bus, two stages
  psb_bcast u_bcast (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(bcast_in_valid),
    .in_data(bcast_in_data),
    .out_valid(bcast_out_valid),
    .out_data(bcast_out_data)
  );

endmodule
