// Four-phase handshake that carries one register access from the fabric domain to the core domain.
module register_crossing (
  // Fabric side
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_ready_synced,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request_synced;
  logic core_acknowledge;
  logic busy;
  logic withdrawn;
  logic start;

  // FABRIC SIDE

  synchronizer u_acknowledge_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  synchronizer u_ready_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  // The core side holds access_rdata while the acknowledge is high, and the slave
  // captures it with an enable taken from the synchronized acknowledge.
  assign read_data = access_rdata;

  // CORE SIDE

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // No access starts before initialization has ended. A request that was up at a
  // core reset is withdrawn by the slave as soon as it sees core-ready low, which is
  // long before the initialization ends.
  assign start = request_synced && !busy && !core_acknowledge && core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Access in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  // A request that falls before its access is done was dropped by a fabric reset. The
  // access still completes, but its acknowledge is suppressed, so that a new request
  // raised meanwhile is never answered by the old access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else if (start) begin
      withdrawn <= 1'b0;
    end else if (busy && !request_synced) begin
      withdrawn <= 1'b1;
    end
  end

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else if (busy && access_done && request_synced && !withdrawn) begin
      core_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      core_acknowledge <= 1'b0;
    end
  end

endmodule
