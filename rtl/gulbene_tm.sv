// Bottleneck queue manager and FQ-CoDel scheduler of one emulator direction.
module gulbene_tm #(
  parameter int FLOWS = 512
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_desc,
  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_desc,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int FLOW_BITS = $clog2(FLOWS);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // CLOCK AND RESET
  logic        clk;
  logic        rst_n;
  logic [1:0]  phase;
  logic [31:0] cycle;

  assign clk = core_clk;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  slot_counter u_slot_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phase),
    .cycle (cycle)
  );

  // SIGNALS
  logic                 init_done;

  logic                 codel_enable;
  logic                 ecn_enable;
  logic                 fq_enable;
  logic                 shaper_enable;
  logic [13:0]          quantum;
  logic [15:0]          target;
  logic [15:0]          interval;
  logic [17:0]          burst;
  logic [9:0]           trace_length;
  logic                 shaper_restart;

  logic                 accept;
  logic                 store_room;
  logic [8:0]           free_entry;
  logic [9:0]           store_count;
  logic [8:0]           free_head;
  logic                 prefetch;

  logic                 entry_write;
  logic [8:0]           entry_addr;
  logic [31:0]          entry_word0;
  logic [31:0]          entry_word1;
  logic [31:0]          entry_stamp;

  logic                 mark_valid;
  logic [FLOW_BITS-1:0] mark_flow;
  logic                 mark_fresh;
  logic                 pending_valid;
  logic [FLOW_BITS-1:0] pending_flow;

  logic                 enqueue_read;
  logic [FLOW_BITS-1:0] enqueue_read_addr;
  logic                 enqueue_write;
  logic [FLOW_BITS-1:0] enqueue_write_addr;
  logic [31:0]          enqueue_write_word0;
  logic [31:0]          enqueue_write_word1;
  logic                 link_write;
  logic [8:0]           link_addr;
  logic [31:0]          link_data;

  logic                 decision_read;
  logic                 decision_valid;
  logic [FLOW_BITS-1:0] decision_flow;
  logic [19:0]          flow_deficit;
  logic [9:0]           flow_backlog;
  logic [13:0]          head_length;
  logic                 charge;
  logic                 commit_valid;
  logic [FLOW_BITS-1:0] commit_flow;
  logic                 commit_served;
  logic                 commit_emptied;
  logic                 commit_turn_ended;
  logic [19:0]          commit_deficit;
  logic [13:0]          commit_length;

  logic                 head_read;
  logic [8:0]           head_addr;
  logic                 dequeue_write;
  logic [FLOW_BITS-1:0] dequeue_write_addr;
  logic [31:0]          dequeue_write_word0;
  logic [31:0]          dequeue_write_word1;
  logic                 push;
  logic [8:0]           push_entry;
  logic [31:0]          sojourn;
  logic                 signal;
  logic                 refund;
  logic [2:0]           output_count;
  logic [2:0]           report_count;

  logic                 enq_event;
  logic                 deq_event;
  logic                 drop_event;
  logic                 mark_event;

  logic                 shaper_ok;
  logic [8:0]           trace_index;
  logic                 shaper_read;
  logic [8:0]           shaper_read_addr;

  logic                 codel_write;
  logic [FLOW_BITS-1:0] codel_write_addr;
  logic [31:0]          codel_write_word0;
  logic [31:0]          codel_write_word1;
  logic                 codel_read;
  logic [FLOW_BITS-1:0] codel_read_addr;

  logic                 trace_write;
  logic [8:0]           trace_write_addr;
  logic [31:0]          trace_write_data;
  logic                 register_trace_read;
  logic [8:0]           register_trace_read_addr;

  logic [31:0]          head_word0;
  logic [31:0]          head_word1;
  logic [31:0]          head_stamp;
  logic [31:0]          link_read_data;
  logic [31:0]          flow_read_word0;
  logic [31:0]          flow_read_word1;
  logic [31:0]          codel_read_word0;
  logic [31:0]          codel_read_word1;
  logic [31:0]          trace_read_data;

  assign enq_event = accept;

  // DESCRIPTOR MEMORIES
  // Port 1 of the link memory serves the free-list prefetch in P1 and the head entry in P3.
  logic        link_memory_write;
  logic [8:0]  link_memory_write_addr;
  logic [31:0] link_memory_write_data;
  logic        link_memory_read;
  logic [8:0]  link_memory_read_addr;

  assign link_memory_write = link_write || push;
  assign link_memory_write_addr = link_write ? link_addr : push_entry;
  assign link_memory_write_data = link_write ? link_data : {23'd0, free_head};
  assign link_memory_read = prefetch || head_read;
  assign link_memory_read_addr = prefetch ? free_head : head_addr;

  sram_512x32 u_desc_mem0 (
    .clk          (clk),
    .write_enable (entry_write),
    .write_addr   (entry_addr),
    .write_data   (entry_word0),
    .read_enable  (head_read),
    .read_addr    (head_addr),
    .read_data    (head_word0)
  );

  sram_512x32 u_desc_mem1 (
    .clk          (clk),
    .write_enable (entry_write),
    .write_addr   (entry_addr),
    .write_data   (entry_word1),
    .read_enable  (head_read),
    .read_addr    (head_addr),
    .read_data    (head_word1)
  );

  sram_512x32 u_desc_mem2 (
    .clk          (clk),
    .write_enable (entry_write),
    .write_addr   (entry_addr),
    .write_data   (entry_stamp),
    .read_enable  (head_read),
    .read_addr    (head_addr),
    .read_data    (head_stamp)
  );

  sram_512x32 u_desc_mem3 (
    .clk          (clk),
    .write_enable (link_memory_write),
    .write_addr   (link_memory_write_addr),
    .write_data   (link_memory_write_data),
    .read_enable  (link_memory_read),
    .read_addr    (link_memory_read_addr),
    .read_data    (link_read_data)
  );

  // FLOW MEMORY PORTS
  // Port 0 takes the enqueue write in P0 and the dequeue write in P2, port 1 the decision read
  // in P1 and the enqueue read in P2.
  logic                 flow_memory_write;
  logic [FLOW_BITS-1:0] flow_memory_write_addr;
  logic [31:0]          flow_memory_write_word0;
  logic [31:0]          flow_memory_write_word1;
  logic                 flow_memory_read;
  logic [FLOW_BITS-1:0] flow_memory_read_addr;

  assign flow_memory_write = enqueue_write || dequeue_write;
  assign flow_memory_write_addr = enqueue_write ? enqueue_write_addr : dequeue_write_addr;
  assign flow_memory_write_word0 = enqueue_write ? enqueue_write_word0 : dequeue_write_word0;
  assign flow_memory_write_word1 = enqueue_write ? enqueue_write_word1 : dequeue_write_word1;
  assign flow_memory_read = decision_read || enqueue_read;
  assign flow_memory_read_addr = decision_read ? decision_flow : enqueue_read_addr;

  // FLOW AND CODEL MEMORIES
  // Above 256 flows the per-flow memories take the 512-word macro.
  if (FLOWS > 256) begin : g_flow_store
    sram_512x32 u_flow_mem0 (
      .clk          (clk),
      .write_enable (flow_memory_write),
      .write_addr   (flow_memory_write_addr),
      .write_data   (flow_memory_write_word0),
      .read_enable  (flow_memory_read),
      .read_addr    (flow_memory_read_addr),
      .read_data    (flow_read_word0)
    );

    sram_512x32 u_flow_mem1 (
      .clk          (clk),
      .write_enable (flow_memory_write),
      .write_addr   (flow_memory_write_addr),
      .write_data   (flow_memory_write_word1),
      .read_enable  (flow_memory_read),
      .read_addr    (flow_memory_read_addr),
      .read_data    (flow_read_word1)
    );

    sram_512x32 u_codel_mem0 (
      .clk          (clk),
      .write_enable (codel_write),
      .write_addr   (codel_write_addr),
      .write_data   (codel_write_word0),
      .read_enable  (codel_read),
      .read_addr    (codel_read_addr),
      .read_data    (codel_read_word0)
    );

    sram_512x32 u_codel_mem1 (
      .clk          (clk),
      .write_enable (codel_write),
      .write_addr   (codel_write_addr),
      .write_data   (codel_write_word1),
      .read_enable  (codel_read),
      .read_addr    (codel_read_addr),
      .read_data    (codel_read_word1)
    );
  end else begin : g_flow_store
    sram_256x32 u_flow_mem0 (
      .clk          (clk),
      .write_enable (flow_memory_write),
      .write_addr   (8'(flow_memory_write_addr)),
      .write_data   (flow_memory_write_word0),
      .read_enable  (flow_memory_read),
      .read_addr    (8'(flow_memory_read_addr)),
      .read_data    (flow_read_word0)
    );

    sram_256x32 u_flow_mem1 (
      .clk          (clk),
      .write_enable (flow_memory_write),
      .write_addr   (8'(flow_memory_write_addr)),
      .write_data   (flow_memory_write_word1),
      .read_enable  (flow_memory_read),
      .read_addr    (8'(flow_memory_read_addr)),
      .read_data    (flow_read_word1)
    );

    sram_256x32 u_codel_mem0 (
      .clk          (clk),
      .write_enable (codel_write),
      .write_addr   (8'(codel_write_addr)),
      .write_data   (codel_write_word0),
      .read_enable  (codel_read),
      .read_addr    (8'(codel_read_addr)),
      .read_data    (codel_read_word0)
    );

    sram_256x32 u_codel_mem1 (
      .clk          (clk),
      .write_enable (codel_write),
      .write_addr   (8'(codel_write_addr)),
      .write_data   (codel_write_word1),
      .read_enable  (codel_read),
      .read_addr    (8'(codel_read_addr)),
      .read_data    (codel_read_word1)
    );
  end

  // TRACE MEMORY
  // The shaper reads in P0 and register accesses read in P2.
  logic       trace_memory_read;
  logic [8:0] trace_memory_read_addr;

  assign trace_memory_read = shaper_read || register_trace_read;
  assign trace_memory_read_addr = register_trace_read ? register_trace_read_addr : shaper_read_addr;

  sram_512x32 u_trace_mem (
    .clk          (clk),
    .write_enable (trace_write),
    .write_addr   (trace_write_addr),
    .write_data   (trace_write_data),
    .read_enable  (trace_memory_read),
    .read_addr    (trace_memory_read_addr),
    .read_data    (trace_read_data)
  );

  // QUEUE CORE
  free_list u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .accept        (accept),
    .free_entry    (free_entry),
    .store_room    (store_room),
    .store_count   (store_count),
    .push          (push),
    .push_entry    (push_entry),
    .free_head     (free_head),
    .prefetch      (prefetch),
    .prefetch_link (link_read_data)
  );

  enqueue_unit #(
    .FLOWS (FLOWS)
  ) u_enqueue_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .cycle               (cycle),
    .init_done           (init_done),
    .quantum             (quantum),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_desc            (enq_desc),
    .accept              (accept),
    .store_room          (store_room),
    .free_entry          (free_entry),
    .entry_write         (entry_write),
    .entry_addr          (entry_addr),
    .entry_word0         (entry_word0),
    .entry_word1         (entry_word1),
    .entry_stamp         (entry_stamp),
    .mark_valid          (mark_valid),
    .mark_flow           (mark_flow),
    .mark_fresh          (mark_fresh),
    .pending_valid       (pending_valid),
    .pending_flow        (pending_flow),
    .flow_read           (enqueue_read),
    .flow_read_addr      (enqueue_read_addr),
    .flow_read_word0     (flow_read_word0),
    .flow_read_word1     (flow_read_word1),
    .dequeue_write       (dequeue_write),
    .dequeue_write_addr  (dequeue_write_addr),
    .dequeue_write_word0 (dequeue_write_word0),
    .dequeue_write_word1 (dequeue_write_word1),
    .flow_write          (enqueue_write),
    .flow_write_addr     (enqueue_write_addr),
    .flow_write_word0    (enqueue_write_word0),
    .flow_write_word1    (enqueue_write_word1),
    .link_write          (link_write),
    .link_addr           (link_addr),
    .link_data           (link_data)
  );

  scheduler #(
    .FLOWS (FLOWS)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .init_done         (init_done),
    .fq_enable         (fq_enable),
    .quantum           (quantum),
    .shaper_ok         (shaper_ok),
    .output_count      (output_count),
    .report_count      (report_count),
    .mark_valid        (mark_valid),
    .mark_flow         (mark_flow),
    .mark_fresh        (mark_fresh),
    .pending_valid     (pending_valid),
    .pending_flow      (pending_flow),
    .decision_read     (decision_read),
    .decision_valid    (decision_valid),
    .decision_flow     (decision_flow),
    .flow_deficit      (flow_deficit),
    .flow_backlog      (flow_backlog),
    .head_length       (head_length),
    .charge            (charge),
    .commit_valid      (commit_valid),
    .commit_flow       (commit_flow),
    .commit_served     (commit_served),
    .commit_emptied    (commit_emptied),
    .commit_turn_ended (commit_turn_ended),
    .commit_deficit    (commit_deficit),
    .commit_length     (commit_length),
    .refund            (refund)
  );

  dequeue_unit #(
    .FLOWS (FLOWS)
  ) u_dequeue_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .phase               (phase),
    .cycle               (cycle),
    .ecn_enable          (ecn_enable),
    .quantum             (quantum),
    .decision_read       (decision_read),
    .decision_valid      (decision_valid),
    .decision_flow       (decision_flow),
    .flow_read_word0     (flow_read_word0),
    .flow_read_word1     (flow_read_word1),
    .flow_deficit        (flow_deficit),
    .flow_backlog        (flow_backlog),
    .head_length         (head_length),
    .commit_valid        (commit_valid),
    .commit_flow         (commit_flow),
    .commit_served       (commit_served),
    .commit_turn_ended   (commit_turn_ended),
    .commit_deficit      (commit_deficit),
    .commit_length       (commit_length),
    .head_read           (head_read),
    .head_addr           (head_addr),
    .head_word0          (head_word0),
    .head_word1          (head_word1),
    .head_stamp          (head_stamp),
    .head_link           (link_read_data),
    .enqueue_write       (enqueue_write),
    .enqueue_write_addr  (enqueue_write_addr),
    .enqueue_write_word0 (enqueue_write_word0),
    .enqueue_write_word1 (enqueue_write_word1),
    .link_write          (link_write),
    .link_addr           (link_addr),
    .link_data           (link_data),
    .sojourn             (sojourn),
    .signal              (signal),
    .refund              (refund),
    .deq_event           (deq_event),
    .drop_event          (drop_event),
    .mark_event          (mark_event),
    .dequeue_write       (dequeue_write),
    .dequeue_write_addr  (dequeue_write_addr),
    .dequeue_write_word0 (dequeue_write_word0),
    .dequeue_write_word1 (dequeue_write_word1),
    .push                (push),
    .push_entry          (push_entry),
    .deq_valid           (deq_valid),
    .deq_ready           (deq_ready),
    .deq_desc            (deq_desc),
    .rpt_valid           (rpt_valid),
    .rpt_ready           (rpt_ready),
    .rpt_data            (rpt_data),
    .output_count        (output_count),
    .report_count        (report_count)
  );

  codel_unit #(
    .FLOWS (FLOWS)
  ) u_codel_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .cycle              (cycle),
    .codel_enable       (codel_enable),
    .target             (target),
    .interval           (interval),
    .init_done          (init_done),
    .decision_read      (decision_read),
    .decision_valid     (decision_valid),
    .decision_flow      (decision_flow),
    .commit_valid       (commit_valid),
    .commit_flow        (commit_flow),
    .commit_served      (commit_served),
    .commit_emptied     (commit_emptied),
    .commit_length      (commit_length),
    .entry_write        (entry_write),
    .entry_length       (entry_word0[29:16]),
    .sojourn            (sojourn),
    .signal             (signal),
    .memory_write       (codel_write),
    .memory_write_addr  (codel_write_addr),
    .memory_write_word0 (codel_write_word0),
    .memory_write_word1 (codel_write_word1),
    .memory_read        (codel_read),
    .memory_read_addr   (codel_read_addr),
    .memory_read_word0  (codel_read_word0),
    .memory_read_word1  (codel_read_word1)
  );

  shaper u_shaper (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .shaper_enable   (shaper_enable),
    .shaper_restart  (shaper_restart),
    .burst           (burst),
    .trace_length    (trace_length),
    .shaper_ok       (shaper_ok),
    .trace_index     (trace_index),
    .trace_read      (shaper_read),
    .trace_read_addr (shaper_read_addr),
    .trace_read_data (trace_read_data),
    .charge          (charge),
    .charge_length   (head_length),
    .refund          (refund),
    .refund_length   (commit_length)
  );

  // REGISTER SIDE
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        core_ready_synced;

  register_file #(
    .FLOWS (FLOWS)
  ) u_register_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .codel_enable     (codel_enable),
    .ecn_enable       (ecn_enable),
    .fq_enable        (fq_enable),
    .shaper_enable    (shaper_enable),
    .quantum          (quantum),
    .target           (target),
    .interval         (interval),
    .burst            (burst),
    .trace_length     (trace_length),
    .shaper_restart   (shaper_restart),
    .enq_event        (enq_event),
    .deq_event        (deq_event),
    .drop_event       (drop_event),
    .mark_event       (mark_event),
    .store_count      (store_count),
    .trace_index      (trace_index),
    .trace_write      (trace_write),
    .trace_write_addr (trace_write_addr),
    .trace_write_data (trace_write_data),
    .trace_read       (register_trace_read),
    .trace_read_addr  (register_trace_read_addr),
    .trace_read_data  (trace_read_data)
  );

  register_crossing u_register_crossing (
    .ahb_hclk          (ahb_hclk),
    .ahb_hresetn       (ahb_hresetn),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .core_ready_synced (core_ready_synced),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_ready        (init_done),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  ahb_slave u_ahb_slave (
    .ahb_hclk          (ahb_hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .core_ready_synced (core_ready_synced)
  );

endmodule
