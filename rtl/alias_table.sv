// Label alias table
module alias_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] label,
  output logic [4:0] root,
  input  logic [4:0] check_label,
  output logic [4:0] check_root,
  input  logic       allocate,
  input  logic [4:0] allocate_slot,
  input  logic       absorb,
  input  logic [4:0] absorb_slot,
  input  logic       adopt,
  input  logic [4:0] adopt_slot,
  input  logic [4:0] target
);

  logic [4:0] entries [funchal_pkg::SLOTS];

  for (genvar slot = 0; slot < funchal_pkg::SLOTS; slot++) begin : g_entry
    logic load;
    logic [4:0] entry;

    // move every alias of an absorbed root to the target. A provisional slot
    // is new on this line, and only its own entry can point at it.
    assign load = (allocate && allocate_slot == 5'(slot))
               || (absorb && entry == absorb_slot)
               || (adopt && adopt_slot == 5'(slot));

    // Load through an enable, not a clock gate, because the enable comes late
    // from the label lookup. One data bus serves, as allocation never meets a join.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 5'(slot);
      end else if (load) begin
        entry <= allocate ? allocate_slot : target;
      end
    end

    assign entries[slot] = entry;
  end

  assign root = entries[label];
  assign check_root = entries[check_label];

endmodule
