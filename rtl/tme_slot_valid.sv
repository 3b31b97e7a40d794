// Valid bits of the 1,024 slots, read one block at a time.
module tme_slot_valid (
  input  logic        clk,
  input  logic [7:0]  read_block,
  output logic [3:0]  read_valid,
  input  logic        set_valid,
  input  logic [9:0]  set_slot,             // {block, slot}
  input  logic        clear_valid,
  input  logic [9:0]  clear_slot,
  input  logic        clear_block_valid,
  input  logic [7:0]  clear_block
);

  // The bits take no reset. A block's four bits are cleared when the block is
  // allocated, and a walk reads only blocks that lists hold, so stale bits of
  // free blocks are never seen.
  logic [1023:0] valid;

  assign read_valid = valid[4*read_block +: 4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 256; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (set_valid && set_slot == 10'(4 * b + s)) begin
          valid[4*b + s] <= 1'b1;
        end else if ((clear_valid && clear_slot == 10'(4 * b + s)) || (clear_block_valid && clear_block == 8'(b))) begin
          valid[4*b + s] <= 1'b0;
        end
      end
    end
  end

endmodule
