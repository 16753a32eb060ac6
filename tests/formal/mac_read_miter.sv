module mac_read_miter (
  input logic          clk,
  input logic          rst,
  input logic          test_en,
  input logic          pre_valid,
  input logic          pre_first,
  input logic          pre_dir,
  input logic [3:0]    pre_tag,
  input logic [7:0]    pre_index,
  input logic          out_valid,
  input logic          out_first,
  input logic          out_dir,
  input logic [3:0]    out_tag,
  input logic [7:0]    out_index,
  input logic [127:0]  out_data,
  input logic [127:0]  key_rd_data,
  input logic          inv_start,
  input logic          inv_set,
  input logic [1:0]    inv_q
);
  logic         key_rd_en [2];
  logic         key_rd_half [2];
  logic [1:0]   key_rd_row [2];
  logic [7:0]   key_rd_addr [2];
  logic         inv_valid [2];
  logic         inv_first [2];
  logic [3:0]   inv_tag [2];
  logic [127:0] inv_data [2];

  pbs_mac #(.LANES(2)) u_design (
    .clk, .rst, .test_en, .pre_valid, .pre_first, .pre_dir, .pre_tag, .pre_index, .out_valid,
    .out_first, .out_dir, .out_tag, .out_index, .out_data, .key_rd_en (key_rd_en[0]),
    .key_rd_half (key_rd_half[0]), .key_rd_row (key_rd_row[0]), .key_rd_addr (key_rd_addr[0]),
    .key_rd_data, .inv_start, .inv_set, .inv_q, .inv_valid (inv_valid[0]),
    .inv_first (inv_first[0]), .inv_tag (inv_tag[0]), .inv_data (inv_data[0])
  );

  pbs_mac_mutant #(.LANES(2)) u_mutant (
    .clk, .rst, .test_en, .pre_valid, .pre_first, .pre_dir, .pre_tag, .pre_index, .out_valid,
    .out_first, .out_dir, .out_tag, .out_index, .out_data, .key_rd_en (key_rd_en[1]),
    .key_rd_half (key_rd_half[1]), .key_rd_row (key_rd_row[1]), .key_rd_addr (key_rd_addr[1]),
    .key_rd_data, .inv_start, .inv_set, .inv_q, .inv_valid (inv_valid[1]),
    .inv_first (inv_first[1]), .inv_tag (inv_tag[1]), .inv_data (inv_data[1])
  );

  // the odd-half macro whose read enable the mutant changes, chosen once by the solver
  logic [3:0] mutant_macro;

  always_ff @(posedge clk) mutant_macro <= mutant_macro;

  always_comb assume (mutant_macro[0]);

  // accumulator macros of both copies, 8 set + 4 column + 2 lane + half
  logic [15:0]       read_done [2];
  logic [15:0][63:0] read_data [2];
  logic [15:0][63:0] macro_word [2];
  logic [15:0][6:0]  word_address [2];

`define MACRO_TAP(index, name) \
  assign read_done[0][index] = u_design.name.read_done; \
  assign read_done[1][index] = u_mutant.name.read_done; \
  assign read_data[0][index] = u_design.name.rdata; \
  assign read_data[1][index] = u_mutant.name.rdata; \
  assign macro_word[0][index] = u_design.name.macro_rdata; \
  assign macro_word[1][index] = u_mutant.name.macro_rdata; \
  assign word_address[0][index] = u_design.name.g_128x64.u_macro.read_address; \
  assign word_address[1][index] = u_mutant.name.g_128x64.u_macro.read_address;

  `MACRO_TAP(0, u_acc_s0_c0_l0_m0)
  `MACRO_TAP(1, u_acc_s0_c0_l0_m1)
  `MACRO_TAP(2, u_acc_s0_c0_l1_m0)
  `MACRO_TAP(3, u_acc_s0_c0_l1_m1)
  `MACRO_TAP(4, u_acc_s0_c1_l0_m0)
  `MACRO_TAP(5, u_acc_s0_c1_l0_m1)
  `MACRO_TAP(6, u_acc_s0_c1_l1_m0)
  `MACRO_TAP(7, u_acc_s0_c1_l1_m1)
  `MACRO_TAP(8, u_acc_s1_c0_l0_m0)
  `MACRO_TAP(9, u_acc_s1_c0_l0_m1)
  `MACRO_TAP(10, u_acc_s1_c0_l1_m0)
  `MACRO_TAP(11, u_acc_s1_c0_l1_m1)
  `MACRO_TAP(12, u_acc_s1_c1_l0_m0)
  `MACRO_TAP(13, u_acc_s1_c1_l0_m1)
  `MACRO_TAP(14, u_acc_s1_c1_l1_m0)
  `MACRO_TAP(15, u_acc_s1_c1_l1_m1)

  // products of both copies, index 2 column + lane
  logic [3:0][253:0] operands [2];
  logic [3:0][318:0] terms [2];
  logic [3:0][63:0]  product [2];

`define PRODUCT_TAP(index, column, lane) \
  assign operands[0][index] = u_design.g_column[column].g_lane[lane].u_product.operands; \
  assign operands[1][index] = u_mutant.g_column[column].g_lane[lane].u_product.operands; \
  assign terms[0][index] = u_design.g_column[column].g_lane[lane].u_product.terms; \
  assign terms[1][index] = u_mutant.g_column[column].g_lane[lane].u_product.terms; \
  assign product[0][index] = u_design.g_column[column].g_lane[lane].u_product.result; \
  assign product[1][index] = u_mutant.g_column[column].g_lane[lane].u_product.result;

  `PRODUCT_TAP(0, 0, 0)
  `PRODUCT_TAP(1, 0, 1)
  `PRODUCT_TAP(2, 1, 0)
  `PRODUCT_TAP(3, 1, 1)

  // both copies start from one state, in reset
  logic start = 1'b1;

  always_ff @(posedge clk) start <= 1'b0;

  always_comb begin
    if (start) begin
      assume (rst);
      assume (u_mutant.element == u_design.element);
      assume (u_mutant.x_re == u_design.x_re);
      assume (u_mutant.x_re3 == u_design.x_re3);
      assume (u_mutant.x_im == u_design.x_im);
      assume (u_mutant.x_im3 == u_design.x_im3);
      assume (u_mutant.x_minus_im == u_design.x_minus_im);
      assume (u_mutant.x_minus_im3 == u_design.x_minus_im3);
      assume (u_mutant.key_selects == u_design.key_selects);
      assume (u_mutant.key_negative == u_design.key_negative);
      assume (u_mutant.acc_read == u_design.acc_read);
      assume (u_mutant.acc_write == u_design.acc_write);
      assume (u_mutant.read_address == u_design.read_address);
      assume (u_mutant.write_address == u_design.write_address);
      assume (u_mutant.unload == u_design.unload);
      assume (u_mutant.unload_count == u_design.unload_count);
      assume (u_mutant.unload_set == u_design.unload_set);
      assume (u_mutant.unload_q == u_design.unload_q);
      assume (u_mutant.unload_valid == u_design.unload_valid);
      assume (u_mutant.unload_step == u_design.unload_step);
      assume (inv_valid[1] == inv_valid[0]);
      assume (inv_first[1] == inv_first[0]);
      assume (inv_tag[1] == inv_tag[0]);
      assume (inv_data[1] == inv_data[0]);
      assume (read_done[1] == read_done[0]);
      assume (read_data[1] == read_data[0]);
      assume (word_address[1] == word_address[0]);
      assume (operands[1] == operands[0]);
      assume (terms[1] == terms[0]);
      assume (product[1] == product[0]);
    end
  end

  // inv_start comes at least 516 cycles after the last one, so an unload (512 reads) and its
  // pipeline have ended before the next; inverse_spacing shows that the sequencer keeps this
  localparam int START_SPACING = 516;

  logic [9:0] since_start;

  always_ff @(posedge clk) begin
    if (rst || (since_start == 10'd1023 && !inv_start)) begin
      since_start <= 10'd1023;
    end else if (inv_start) begin
      since_start <= 10'd1;
    end else begin
      since_start <= since_start + 10'd1;
    end
  end

  always_comb begin
    if (!rst && inv_start) begin
      assume (since_start >= 10'(START_SPACING));
    end
  end

  // A read of one address by both copies in one cycle returns one word, because both copies have
  // written the same words so far (asserted below). The real product is a function of its terms.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (read_done[0][k] && read_done[1][k] && word_address[0][k] == word_address[1][k]) begin
        assume (macro_word[1][k] == macro_word[0][k]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (terms[1][k] == terms[0][k]) begin
        assume (product[1][k] == product[0][k]);
      end
    end
  end

  // stages that use the mutated macro's word in the design
  function automatic logic uses_macro(logic valid, logic [1:0] row, logic set, logic [7:0] position,
                                      logic [3:0] macro);
    return valid && row != 2'd0 && set == macro[3] && position[0];
  endfunction

  function automatic logic unloads_macro(logic valid, logic set, logic [8:0] step,
                                         logic [3:0] macro);
    return valid && set == macro[3] && step[8] == macro[2] && step[0] == macro[1];
  endfunction

  logic [2:0] forward_stage;
  logic [2:0] unload_stage;

  always_comb begin
    for (int k = 3; k < 6; k++) begin
      forward_stage[k-3] = uses_macro(u_design.element[k].valid, u_design.element[k].row,
                                      u_design.element[k].set, u_design.element[k].position,
                                      mutant_macro);
    end
    unload_stage[0] = unloads_macro(u_design.unload, u_design.unload_set, u_design.unload_count,
                                    mutant_macro);
    unload_stage[1] = unloads_macro(u_design.unload_valid[0], u_design.unload_set,
                                    u_design.unload_step[0], mutant_macro);
    unload_stage[2] = unloads_macro(u_design.unload_valid[1], u_design.unload_set,
                                    u_design.unload_step[1], mutant_macro);
  end

  // outputs; inv_data counts only with inv_valid
  always_comb begin
    if (!start) begin
      assert (key_rd_en[1] == key_rd_en[0]);
      assert (key_rd_half[1] == key_rd_half[0]);
      assert (key_rd_row[1] == key_rd_row[0]);
      assert (key_rd_addr[1] == key_rd_addr[0]);
      assert (inv_valid[1] == inv_valid[0]);
      assert (inv_first[1] == inv_first[0]);
      assert (inv_tag[1] == inv_tag[0]);
      if (inv_valid[0]) begin
        assert (inv_data[1] == inv_data[0]);
      end
    end
  end

  // the unload against the spacing of inv_start
  always_comb begin
    if (!start) begin
      if (u_design.unload) begin
        assert (since_start == 10'(u_design.unload_count) + 10'd1);
      end
      if (u_design.unload_valid[0]) begin
        assert (since_start == 10'(u_design.unload_step[0]) + 10'd2);
      end
      if (u_design.unload_valid[1]) begin
        assert (since_start == 10'(u_design.unload_step[1]) + 10'd3);
      end
    end
  end

  // accumulator writes
  always_comb begin
    if (!start) begin
      assert (u_mutant.acc_write == u_design.acc_write);
      assert (u_mutant.write_address == u_design.write_address);
      for (int k = 0; k < 16; k++) begin
        if (u_design.acc_write[k]) begin
          assert (terms[1][(k >> 1) & 3] == terms[0][(k >> 1) & 3]);
          assert (u_mutant.write_data[(k >> 1) & 3] == u_design.write_data[(k >> 1) & 3]);
        end
      end
    end
  end

  // state outside the mutated macro's read path
  always_comb begin
    if (!start) begin
      assert (u_mutant.element == u_design.element);
      assert (u_mutant.x_re == u_design.x_re);
      assert (u_mutant.x_re3 == u_design.x_re3);
      assert (u_mutant.x_im == u_design.x_im);
      assert (u_mutant.x_im3 == u_design.x_im3);
      assert (u_mutant.x_minus_im == u_design.x_minus_im);
      assert (u_mutant.x_minus_im3 == u_design.x_minus_im3);
      assert (u_mutant.key_selects == u_design.key_selects);
      assert (u_mutant.key_negative == u_design.key_negative);
      assert (u_mutant.read_address == u_design.read_address);
      assert (u_mutant.unload == u_design.unload);
      assert (u_mutant.unload_count == u_design.unload_count);
      assert (u_mutant.unload_set == u_design.unload_set);
      assert (u_mutant.unload_q == u_design.unload_q);
      assert (u_mutant.unload_valid == u_design.unload_valid);
      assert (u_mutant.unload_step == u_design.unload_step);
      assert (operands[1] == operands[0]);
      for (int k = 0; k < 16; k++) begin
        if (4'(k) != mutant_macro) begin
          assert (u_mutant.acc_read[k] == u_design.acc_read[k]);
          assert (read_done[1][k] == read_done[0][k]);
          assert (read_data[1][k] == read_data[0][k]);
        end
      end
    end
  end

  // The mutant reads its macro whenever the design does, at the same address, and both copies
  // hold the same word wherever the design uses it.
  always_comb begin
    if (!start) begin
      if (u_design.acc_read[mutant_macro]) begin
        assert (u_mutant.acc_read[mutant_macro]);
      end
      if (read_done[0][mutant_macro]) begin
        assert (read_done[1][mutant_macro]);
        assert (word_address[1][mutant_macro] == word_address[0][mutant_macro]);
      end
      if (forward_stage[0] || unload_stage[0]) begin
        assert (u_design.acc_read[mutant_macro]);
      end
      if (forward_stage[1] || unload_stage[1]) begin
        assert (read_done[0][mutant_macro]);
      end
      if (forward_stage[2] || unload_stage[2]) begin
        assert (read_data[1][mutant_macro] == read_data[0][mutant_macro]);
      end
    end
  end
endmodule
