// SRAM preset, fault and progress for the gate-level BIST run
`timescale 1ns/1ps
module bist_gate_aux;

  integer word;
  integer cycles;

  // Clear every SRAM array and output register, which the kit's models leave at X. The design
  // decides the same from any power-up contents, but X from an unwritten word would spread.
  `define PRESET_1P(name, words) \
    for (word = 0; word < words; word = word + 1) funchal_tb.dut.name .i_SRAM_1P_behavioral_bm_bist.memory[word] = 0; \
    funchal_tb.dut.name .i_SRAM_1P_behavioral_bm_bist.dr_r = 0;
  `define PRESET_2P(name) \
    for (word = 0; word < 256; word = word + 1) funchal_tb.dut.name .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = 0; \
    funchal_tb.dut.name .i_SRAM_2P_behavioral_bm_bist.dr_a_r = 0; \
    funchal_tb.dut.name .i_SRAM_2P_behavioral_bm_bist.dr_b_r = 0;

  initial begin
    `PRESET_1P(\u_core.u_backend.u_gate_table.u_bank0.u_macro , 64)
    `PRESET_1P(\u_core.u_backend.u_gate_table.u_bank1.u_macro , 64)
    `PRESET_1P(\u_core.u_delay_line0.u_sram.u_macro , 512)
    `PRESET_1P(\u_core.u_delay_line1.u_sram.u_macro , 512)
    `PRESET_1P(\u_core.u_delay_line2.u_sram.u_macro , 512)
    `PRESET_1P(\u_core.u_delay_line3.u_sram.u_macro , 512)
    `PRESET_2P(\u_core.u_labeller.u_bg_mask.u_macro )
    `PRESET_2P(\u_core.u_record_group.u_record_merge0.u_record.u_macro )
    `PRESET_2P(\u_core.u_record_group.u_record_merge1.u_record.u_macro )
    `PRESET_2P(\u_core.u_record_group.u_record_merge2.u_record.u_macro )
    `PRESET_2P(\u_core.u_record_group.u_record_merge3.u_record.u_macro )
    `PRESET_2P(\u_core.u_threshold.u_bg_stats.u_macro )
    $display("bist_gate: 12 SRAMs preset to 0");
  end

  // Hold bit 5 of delay line 0's read data at 1 while bist_en is high, so only the March sees it
  initial begin
    if ($test$plusargs("stuck_dout")) begin
      $display("bist_gate: A_DOUT[5] of delay line 0 stuck at 1 during the BIST");
      @(posedge funchal_tb.bist_en);
      force funchal_tb.dut.\u_core.u_delay_line0.u_sram.u_macro .A_DOUT[5] = 1'b1;
      @(negedge funchal_tb.bist_en);
      release funchal_tb.dut.\u_core.u_delay_line0.u_sram.u_macro .A_DOUT[5];
    end
  end

  // Invert bit 13 of word 10 in channel 0's record SRAM 1,000 cycles into the BIST. The March is then in its
  // second element and well past that word, so the read of the third element must see the error.
  initial begin
    if ($test$plusargs("flip_word")) begin
      $display("bist_gate: bit 13 of record 0 word 10 inverted during the BIST");
      @(posedge funchal_tb.bist_en);
      repeat (1000) @(posedge funchal_tb.clk);
      funchal_tb.dut.\u_core.u_record_group.u_record_merge0.u_record.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[10] =
        funchal_tb.dut.\u_core.u_record_group.u_record_merge0.u_record.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[10] ^ 32'h0000_2000;
    end
  end

  // Report progress, since a run takes minutes
  initial begin
    cycles = 0;
    forever begin
      @(posedge funchal_tb.clk);
      cycles = cycles + 1;
      if (cycles % 5000 == 0) begin
        $display("bist_gate: %0d core cycles, %0.0f us", cycles, $realtime / 1000.0);
        $fflush;
      end
    end
  end

endmodule
