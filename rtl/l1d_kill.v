// Kill command queue to the partitions, store kill notices and the store drop check.
module l1d_kill #(
  parameter WAYS = 8,
  parameter REQUEST_DEPTH = 16,      // a power of two
  parameter NOTICE_DEPTH = 8        // a power of two
) (
  input  wire            clk,
  input  wire            rst_n,

  // KILL REQUESTS
  input  wire            pipe0_valid,
  input  wire [7:0]      pipe0_set,
  input  wire [WAYS-1:0] pipe0_ways,
  input  wire            pipe1_valid,
  input  wire [7:0]      pipe1_set,
  input  wire [WAYS-1:0] pipe1_ways,
  input  wire            fill_valid,
  input  wire [7:0]      fill_set,
  input  wire [WAYS-1:0] fill_ways,
  output wire            backpressure,    // next cycle
  output reg             blocked,

  // KILL COMMAND
  output reg             kill_valid,
  output reg  [7:0]      kill_set,
  output reg  [WAYS-1:0] kill_ways,

  // NOTICE
  output reg             notice_valid,
  output reg  [7:0]      notice_set,
  output reg  [2:0]      notice_way,

  // STORE DROP CHECK
  input  wire [7:0]      store_set,
  input  wire [2:0]      store_way,
  output wire            store_drop,

  // FILL VICTIM STATUS
  input  wire [7:0]      query_set,
  input  wire [2:0]      query_way,
  output wire            query_queued,
  output wire            query_pending
);

  localparam COUNT_BITS = $clog2(REQUEST_DEPTH + 1);
  localparam POINTER_BITS = $clog2(NOTICE_DEPTH);
  // Backpressure counts every possible request, staged or arriving. Six more can come after it is raised.
  localparam THRESHOLD = REQUEST_DEPTH - 6;

  localparam SLOT_BITS = $clog2(REQUEST_DEPTH);

  reg  [COUNT_BITS-1:0]     count;
  reg  [REQUEST_DEPTH-1:0]      request_live;
  reg  [8*REQUEST_DEPTH-1:0]    request_set;
  reg  [WAYS*REQUEST_DEPTH-1:0] request_ways;
  reg  [SLOT_BITS-1:0]          request_head;
  reg  [SLOT_BITS-1:0]          request_tail;
  reg  [2:0]                    staged_valid;
  reg  [23:0]                   staged_set;
  reg  [3*WAYS-1:0]             staged_ways;
  reg  [NOTICE_DEPTH-1:0]       notice_live;
  reg  [8*NOTICE_DEPTH-1:0]     notice_sets;
  reg  [WAYS*NOTICE_DEPTH-1:0]  notice_ways;
  reg  [3*NOTICE_DEPTH-1:0]     notice_age;
  reg  [POINTER_BITS-1:0]       head;
  reg  [POINTER_BITS-1:0]       tail;
  reg  [POINTER_BITS:0]         notice_count;

  wire                  pop;
  wire                  retire;
  wire [SLOT_BITS-1:0]  slot1;
  wire [SLOT_BITS-1:0]  slot2;
  wire [SLOT_BITS-1:0]  tail_next;
  wire [COUNT_BITS-1:0] count_next;
  wire [COUNT_BITS-1:0] arriving;
  wire                  head_due;
  wire [WAYS-1:0]       head_ways;
  wire [WAYS-1:0]       head_first;
  wire [WAYS-1:0]       head_rest;
  reg  [2:0]            head_index;
  wire [WAYS-1:0]       store_onehot;
  wire [WAYS-1:0]       query_onehot;
  wire [REQUEST_DEPTH-1:0] queued_hit;
  wire [2:0]               staged_hit;
  wire [NOTICE_DEPTH-1:0]  drop_hit;
  wire [NOTICE_DEPTH-1:0]  pending_hit;

  // STAGING
  // Requests are registered first, because a lookup's ways are known only late in its compare cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 3'd0;
    end else begin
      staged_valid <= {fill_valid & (|fill_ways), pipe1_valid & (|pipe1_ways), pipe0_valid & (|pipe0_ways)};
    end
  end

  always @(posedge clk) begin
    staged_set <= {fill_set, pipe1_set, pipe0_set};
    staged_ways <= {fill_ways, pipe1_ways, pipe0_ways};
  end

  // REQUEST QUEUE
  // A ring, written in port order from the tail and read one entry a cycle from the head.
  assign pop = (count != {COUNT_BITS{1'b0}}) & (notice_count != NOTICE_DEPTH);
  assign slot1 = request_tail + staged_valid[0];
  assign slot2 = slot1 + staged_valid[1];
  assign tail_next = slot2 + staged_valid[2];
  assign count_next = count - pop + staged_valid[0] + staged_valid[1] + staged_valid[2];
  assign arriving = {{COUNT_BITS-2{1'b0}}, 2'd0 + pipe0_valid + pipe1_valid + fill_valid};
  assign backpressure = count_next + arriving >= THRESHOLD;

  integer i;
  integer r;
  integer n;
  integer m;
  integer w;

  always @(posedge clk) begin
    for (i = 0; i < REQUEST_DEPTH; i = i + 1) begin
      if (staged_valid[0] && request_tail == i[SLOT_BITS-1:0]) begin
        request_set[8*i +: 8] <= staged_set[7:0];
        request_ways[WAYS*i +: WAYS] <= staged_ways[WAYS-1:0];
      end
      if (staged_valid[1] && slot1 == i[SLOT_BITS-1:0]) begin
        request_set[8*i +: 8] <= staged_set[15:8];
        request_ways[WAYS*i +: WAYS] <= staged_ways[2*WAYS-1:WAYS];
      end
      if (staged_valid[2] && slot2 == i[SLOT_BITS-1:0]) begin
        request_set[8*i +: 8] <= staged_set[23:16];
        request_ways[WAYS*i +: WAYS] <= staged_ways[3*WAYS-1:2*WAYS];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_live <= {REQUEST_DEPTH{1'b0}};
      request_head <= {SLOT_BITS{1'b0}};
      request_tail <= {SLOT_BITS{1'b0}};
    end else begin
      for (r = 0; r < REQUEST_DEPTH; r = r + 1) begin
        if ((staged_valid[0] && request_tail == r[SLOT_BITS-1:0])
            || (staged_valid[1] && slot1 == r[SLOT_BITS-1:0])
            || (staged_valid[2] && slot2 == r[SLOT_BITS-1:0])) begin
          request_live[r] <= 1'b1;
        end else if (pop && request_head == r[SLOT_BITS-1:0]) begin
          request_live[r] <= 1'b0;
        end
      end
      request_tail <= tail_next;
      if (pop) begin
        request_head <= request_head + 1'b1;
      end
    end
  end

  // KILL COMMAND
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {COUNT_BITS{1'b0}};
      kill_valid <= 1'b0;
      blocked <= 1'b0;
    end else begin
      count <= count_next;
      kill_valid <= pop;
      blocked <= backpressure;
    end
  end

  always @(posedge clk) begin
    kill_set <= request_set[8*request_head +: 8];
    kill_ways <= request_ways[WAYS*request_head +: WAYS];
  end

  // NOTICE QUEUE
  // An entry enters with age 1 in the cycle after its kill and gives its first notice at age 8.
  assign head_due = notice_live[head] & (notice_age[3*head +: 3] == 3'd7);
  assign head_ways = notice_ways[WAYS*head +: WAYS];
  assign head_first = head_ways & ~(head_ways - 1'b1);
  assign head_rest = head_ways & ~head_first;
  assign retire = head_due & (head_rest == {WAYS{1'b0}});

  always @(*) begin
    head_index = 3'd0;
    for (w = WAYS - 1; w >= 0; w = w - 1) begin
      if (head_ways[w]) begin
        head_index = w[2:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      notice_live <= {NOTICE_DEPTH{1'b0}};
      head <= {POINTER_BITS{1'b0}};
      tail <= {POINTER_BITS{1'b0}};
      notice_count <= {(POINTER_BITS+1){1'b0}};
      notice_valid <= 1'b0;
      notice_set <= 8'd0;
      notice_way <= 3'd0;
    end else begin
      notice_count <= notice_count + pop - retire;
      notice_valid <= head_due;
      if (head_due) begin
        notice_set <= notice_sets[8*head +: 8];
        notice_way <= head_index;
      end
      if (pop) begin
        tail <= tail + 1'b1;
      end
      if (retire) begin
        head <= head + 1'b1;
      end
      for (n = 0; n < NOTICE_DEPTH; n = n + 1) begin
        if (retire && head == n[POINTER_BITS-1:0]) begin
          notice_live[n] <= 1'b0;
        end else if (pop && tail == n[POINTER_BITS-1:0]) begin
          notice_live[n] <= 1'b1;
        end
      end
    end
  end

  // Entries are written by a compare with each index, because a write at a computed bit offset is read
  // differently by the simulator and by synthesis front ends when the offset runs past the vector.
  always @(posedge clk) begin
    for (m = 0; m < NOTICE_DEPTH; m = m + 1) begin
      if (pop && tail == m[POINTER_BITS-1:0]) begin
        notice_sets[8*m +: 8] <= request_set[8*request_head +: 8];
        notice_ways[WAYS*m +: WAYS] <= request_ways[WAYS*request_head +: WAYS];
        notice_age[3*m +: 3] <= 3'd1;
      end else begin
        if (head_due && head == m[POINTER_BITS-1:0]) begin
          notice_ways[WAYS*m +: WAYS] <= head_rest;
        end
        if (notice_age[3*m +: 3] != 3'd7) begin
          notice_age[3*m +: 3] <= notice_age[3*m +: 3] + 3'd1;
        end
      end
    end
  end

  // STORE DROP AND FILL VICTIM CHECKS
  // A (set, way) stays in the drop set from the cycle after its kill through its notice cycle.
  assign store_onehot = {{WAYS-1{1'b0}}, 1'b1} << store_way;
  assign query_onehot = {{WAYS-1{1'b0}}, 1'b1} << query_way;

  genvar q;
  generate
    for (q = 0; q < REQUEST_DEPTH; q = q + 1) begin : g_request
      assign queued_hit[q] = request_live[q] & (request_set[8*q +: 8] == query_set) & |(request_ways[WAYS*q +: WAYS] & query_onehot);
    end
    for (q = 0; q < 3; q = q + 1) begin : g_staged
      assign staged_hit[q] = staged_valid[q] & (staged_set[8*q +: 8] == query_set) & |(staged_ways[WAYS*q +: WAYS] & query_onehot);
    end
    for (q = 0; q < NOTICE_DEPTH; q = q + 1) begin : g_notice
      assign drop_hit[q] = notice_live[q] & (notice_sets[8*q +: 8] == store_set) & |(notice_ways[WAYS*q +: WAYS] & store_onehot);
      assign pending_hit[q] = notice_live[q] & (notice_sets[8*q +: 8] == query_set) & |(notice_ways[WAYS*q +: WAYS] & query_onehot);
    end
  endgenerate

  assign store_drop = (|drop_hit) | (notice_valid & (notice_set == store_set) & (notice_way == store_way));
  assign query_queued = (|queued_hit) | (|staged_hit);
  assign query_pending = query_queued | (|pending_hit) | (notice_valid & (notice_set == query_set) & (notice_way == query_way));

endmodule
