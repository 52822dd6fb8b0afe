// AHB-Lite slave that passes one register access at a time to the core domain.
module ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Register crossing
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_ready_synced
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR,
    ERROR_END
  } state_t;

  state_t     state;
  logic       data_first;    // first data-phase cycle of a served access
  logic       pending;       // access taken, request not raised yet
  logic       stuck;         // a timed-out handshake is not idle yet
  logic [1:0] refill;        // cycles since the reset, up to 3
  logic [7:0] wait_count;

  logic transfer;
  logic malformed;
  logic settled;
  logic refused;
  logic lost;
  logic launch;
  logic complete;
  logic timeout;

  // DECISIONS

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign malformed = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign settled = refill == 2'd3;
  assign lost = settled && !core_ready_synced;
  assign refused = malformed || stuck || lost;
  assign launch = pending && settled && core_ready_synced && !acknowledge;
  assign complete = (state == WAIT) && request && acknowledge && !lost;
  assign timeout = (state == WAIT) && (wait_count == 8'hFF) && !complete && !lost;

  // SYNCHRONIZER REFILL

  // The synchronizers restart from zero with the reset, so core-ready and the
  // acknowledge are judged only from the third cycle after the release.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      refill <= 2'd0;
    end else if (!settled) begin
      refill <= refill + 2'd1;
    end
  end

  // RESPONSE

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (lost || timeout) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (complete) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= ERROR_END;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (transfer && refused) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer) begin
            state <= WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_first <= 1'b0;
    end else begin
      data_first <= transfer && !refused;
    end
  end

  // Time-out
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      wait_count <= 8'd0;
    end else if (state == WAIT) begin
      wait_count <= wait_count + 8'd1;
    end else begin
      wait_count <= 8'd0;
    end
  end

  // HANDSHAKE

  // A timed-out access keeps its place in the handshake: it still raises the
  // request once the acknowledge of the previous access has fallen, and the
  // request stays up until the acknowledge returns. A write that timed out is
  // therefore carried out when core_clk resumes.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      pending <= 1'b0;
    end else if (transfer && !refused) begin
      pending <= 1'b1;
    end else if (launch || lost) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      request <= 1'b0;
    end else if (lost || acknowledge) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      stuck <= 1'b0;
    end else if (timeout) begin
      stuck <= 1'b1;
    end else if (!pending && !request && !acknowledge) begin
      stuck <= 1'b0;
    end
  end

  // Held access
  always_ff @(posedge ahb_hclk) begin
    if (transfer && !refused) begin
      request_write <= ahb_hwrite;
      request_addr <= ahb_haddr[11:2];
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (data_first) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // READ DATA

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (complete && !request_write) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
