// Per-slice queue credits and the grant of up to four port heads a cycle.
module request_allocator
  import tlb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       head_valid,
  input  logic [SLICES-1:0]      head_slice [PORTS],
  input  logic [SLICES-1:0]      credit_return,
  output logic [PORTS-1:0]       grant
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [CREDIT_W-1:0] credit_q [SLICES];
  logic [1:0]          first_port_q;     // port with the highest priority this cycle

  logic [PORTS-1:0]    request [SLICES];
  logic [PORTS-1:0]    granted [SLICES];
  logic [2:0]          granted_count [SLICES];
  logic [1:0]          rank [PORTS];

  // PRIORITY
  // Priority rotates every cycle. It matters only when a slice has fewer credits than requests.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = 2'(p) - first_port_q;
    end
  end

  // GRANT
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      granted_count[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = head_valid[p] & head_slice[p][s];
      end
      for (int p = 0; p < PORTS; p++) begin
        logic [2:0] ahead;
        ahead = '0;
        for (int q = 0; q < PORTS; q++) begin
          if (request[s][q] && (rank[q] < rank[p])) begin
            ahead = ahead + 3'd1;
          end
        end
        granted[s][p] = request[s][p] & (CREDIT_W'(ahead) < credit_q[s]);
        granted_count[s] = granted_count[s] + {2'b0, granted[s][p]};
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      grant = grant | granted[s];
    end
  end

  // CREDITS
  // A returned credit is usable for a grant in the following cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port_q <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= CREDIT_W'(QUEUE_DEPTH);
      end
    end else begin
      first_port_q <= first_port_q + 2'd1;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= credit_q[s] - CREDIT_W'(granted_count[s]) + CREDIT_W'(credit_return[s]);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (credit_q[s] <= CREDIT_W'(QUEUE_DEPTH)) else $error("slice %0d credits above the queue depth", s);
        assert (!(credit_return[s] && (credit_q[s] == CREDIT_W'(QUEUE_DEPTH)))) else $error("slice %0d returned a credit it did not hold", s);
      end
    end
  end

endmodule
