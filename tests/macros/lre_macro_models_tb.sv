// Wrapper and macro model test: zeros written over ones must read back as zeros
`timescale 1ns/1ps
module lre_macro_models_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;

  // 256x256
  logic         wide_enable;
  logic         wide_write;
  logic [7:0]   wide_address;
  logic [255:0] wide_write_data;
  logic [255:0] wide_read_data;

  lre_sram_256x256 u_wide (
    .clk        (clk),
    .enable     (wide_enable),
    .write      (wide_write),
    .address    (wide_address),
    .write_data (wide_write_data),
    .read_data  (wide_read_data)
  );

  // 256x128
  logic         node_enable;
  logic         node_write;
  logic [7:0]   node_address;
  logic [127:0] node_write_data;
  logic [127:0] node_read_data;

  lre_sram_256x128 u_node (
    .clk        (clk),
    .enable     (node_enable),
    .write      (node_write),
    .address    (node_address),
    .write_data (node_write_data),
    .read_data  (node_read_data)
  );

  // 256x64
  logic        score_enable;
  logic        score_write;
  logic [7:0]  score_address;
  logic [63:0] score_write_data;
  logic [63:0] score_read_data;

  lre_sram_256x64 u_score (
    .clk        (clk),
    .enable     (score_enable),
    .write      (score_write),
    .address    (score_address),
    .write_data (score_write_data),
    .read_data  (score_read_data)
  );

  // 128x64 register file
  logic        rf_read_enable;
  logic [6:0]  rf_read_address;
  logic [63:0] rf_read_data;
  logic        rf_write_enable;
  logic [6:0]  rf_write_address;
  logic [63:0] rf_write_data;
  logic [63:0] rf_write_mask;

  lre_rf_128x64 u_rf (
    .clk           (clk),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask)
  );

  task automatic check(input string what, input logic [255:0] seen, input logic [255:0] expected);
    if (seen !== expected) begin
      $display("MISMATCH %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic single_port_cycle(input logic write, input logic [7:0] address, input logic [255:0] data);
    wide_enable = 1'b1;
    wide_write = write;
    wide_address = address;
    wide_write_data = data;
    node_enable = 1'b1;
    node_write = write;
    node_address = address;
    node_write_data = data[127:0];
    score_enable = 1'b1;
    score_write = write;
    score_address = address;
    score_write_data = data[63:0];
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    wide_enable = 1'b0;
    node_enable = 1'b0;
    score_enable = 1'b0;
    rf_read_enable = 1'b0;
    rf_write_enable = 1'b0;
    @(negedge clk);

    // ones, then zeros over them
    single_port_cycle(1'b1, 8'd17, '1);
    single_port_cycle(1'b1, 8'd17, '0);
    single_port_cycle(1'b0, 8'd17, '0);
    check("256x256 zeros over ones", wide_read_data, '0);
    check("256x128 zeros over ones", {128'd0, node_read_data}, '0);
    check("256x64 zeros over ones", {192'd0, score_read_data}, '0);

    // read during write returns the old word
    single_port_cycle(1'b1, 8'd40, {4{64'h0123_4567_89ab_cdef}});
    single_port_cycle(1'b1, 8'd40, {4{64'hfedc_ba98_7654_3210}});
    check("256x256 read during write", wide_read_data, {4{64'h0123_4567_89ab_cdef}});
    check("256x128 read during write", {128'd0, node_read_data}, {128'd0, {2{64'h0123_4567_89ab_cdef}}});
    check("256x64 read during write", {192'd0, score_read_data}, {192'd0, 64'h0123_4567_89ab_cdef});
    single_port_cycle(1'b0, 8'd40, '0);
    check("256x256 new word", wide_read_data, {4{64'hfedc_ba98_7654_3210}});

    // register file: zeros over ones, masked write, read during write
    rf_write_enable = 1'b1;
    rf_write_address = 7'd5;
    rf_write_data = '1;
    rf_write_mask = '1;
    @(posedge clk);
    #0.1;
    rf_write_data = '0;
    @(posedge clk);
    #0.1;
    rf_write_data = 64'hffff_ffff_ffff_ffff;
    rf_write_mask = 64'h0000_0000_0000_ff00;
    rf_read_enable = 1'b1;
    rf_read_address = 7'd5;
    @(posedge clk);
    #0.1;
    check("128x64 zeros over ones, read during write", {192'd0, rf_read_data}, '0);
    rf_write_enable = 1'b0;
    @(posedge clk);
    #0.1;
    check("128x64 masked write", {192'd0, rf_read_data}, {192'd0, 64'h0000_0000_0000_ff00});

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
