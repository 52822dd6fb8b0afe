// Allocation of descriptor store entries from a counter and a linked free list.
module free_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  // Accept (P3)
  input  logic        accept,
  output logic [8:0]  free_entry,
  output logic        store_room,            // P2, for the next accept
  output logic [9:0]  store_count,

  // Push of a served entry (P2)
  input  logic        push,
  input  logic [8:0]  push_entry,
  output logic [8:0]  free_head,

  // Prefetch of the head's link (P1)
  output logic        prefetch,
  input  logic [31:0] prefetch_link
);

  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  logic [9:0] allocated;
  logic [8:0] pushed_next;
  logic       pushed;
  logic       list_filled;

  // Entries that were allocated and are not stored sit in the free list.
  assign list_filled = (allocated != store_count);

  assign free_entry = list_filled ? free_head : allocated[8:0];

  // An entry pushed in P2 can be taken by the accept of the same slot.
  assign store_room = (store_count != 10'd512) || push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      store_count <= '0;
      free_head <= '0;
      pushed_next <= '0;
      pushed <= 1'b0;
      prefetch <= 1'b0;
    end else begin
      prefetch <= (phase == P0) && list_filled;

      case (phase)
        P2: begin
          pushed <= push;

          if (push) begin
            free_head <= push_entry;
            pushed_next <= free_head;
            store_count <= store_count - 10'd1;
          end
        end

        P3: begin
          if (accept) begin
            store_count <= store_count + 10'd1;

            if (!list_filled)
              allocated <= allocated + 10'd1;
            else if (pushed)
              free_head <= pushed_next;
            else
              free_head <= prefetch_link[8:0];
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
