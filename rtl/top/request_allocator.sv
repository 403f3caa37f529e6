// Per-slice queue credits and the grant of up to four port heads a cycle.
module request_allocator
  import tlb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   check_enable,  // checks only
  input  logic [SLICES-1:0]      head_request [PORTS],
  input  logic [SLICES-1:0]      credit_return,
  output logic [PORTS-1:0]       grant
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  // The grant path reads only registered flags: the port order and, per slice, whether at
  // least one, two, three or four credits are left. The counters themselves stay off it.
  logic [CREDIT_W-1:0] credit_q [SLICES];
  logic [4:1]          credit_at_least_q [SLICES];
  logic [PORTS-1:0]    first_port_q;       // one-hot, the port served first this cycle
  logic [PORTS-1:0]    ahead_of_q [PORTS]; // ahead_of_q[p][q]: port q is served before port p

  logic [PORTS-1:0]    first_port_next;
  logic [PORTS-1:0]    ahead_of_next [PORTS];
  logic [PORTS-1:0]    request [SLICES];
  logic [PORTS-1:0]    granted [SLICES];
  logic [2:0]          granted_count [SLICES];
  logic [CREDIT_W-1:0] credit_next [SLICES];
  logic [4:1]          at_least_next [SLICES];
  logic [2:0]          requested [SLICES];
  logic [8:0]          at_least [SLICES];  // at_least[s][j]: credit_q[s] >= j

  // PORT ORDER
  // Port q is ahead of port p when the first port lies in the cyclic range after p up to q.
  assign first_port_next = {first_port_q[PORTS-2:0], first_port_q[PORTS-1]};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead_of_next[p][q] = 1'b0;
        for (int d = 1; d < PORTS; d++) begin
          if (((p + d) % PORTS) == q) begin
            for (int e = 1; e <= d; e++) begin
              ahead_of_next[p][q] = ahead_of_next[p][q] | first_port_next[(p + e) % PORTS];
            end
          end
        end
      end
    end
  end

  // GRANT
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = head_request[p][s];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [1:0] ahead;
        ahead = '0;
        for (int q = 0; q < PORTS; q++) begin
          ahead = ahead + 2'(request[s][q] & ahead_of_q[p][q]);
        end
        granted[s][p] = request[s][p] & (credit_at_least_q[s][4]
                                         | ((ahead <= 2'd2) & credit_at_least_q[s][3])
                                         | ((ahead <= 2'd1) & credit_at_least_q[s][2])
                                         | ((ahead == 2'd0) & credit_at_least_q[s][1]));
      end
    end
  end

  // CREDIT UPDATE
  // The number granted is the number of requests up to the credits left, which needs no port
  // order. The next flags are picked by that number from thresholds of the current count, so the
  // credit update does not wait for the grant or for an adder.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      requested[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        requested[s] = requested[s] + 3'(request[s][p]);
      end
      for (int j = 0; j <= 8; j++) begin
        at_least[s][j] = (32'(credit_q[s]) >= j);
      end
      if (at_least[s][4'(requested[s])]) begin
        granted_count[s] = requested[s];
      end else begin
        granted_count[s] = credit_q[s][2:0];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 1; k <= 4; k++) begin
        if (!at_least[s][4'(requested[s])]) begin
          at_least_next[s][k] = credit_return[s] & (k == 1);
        end else if (credit_return[s]) begin
          at_least_next[s][k] = at_least[s][4'(requested[s]) + 4'(k - 1)];
        end else begin
          at_least_next[s][k] = at_least[s][4'(requested[s]) + 4'(k)];
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      grant = grant | granted[s];
    end
  end

  // A returned credit is usable for a grant in the following cycle.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_next[s] = credit_q[s] - CREDIT_W'(granted_count[s]) + CREDIT_W'(credit_return[s]);
    end
  end

  // REGISTERS
  // The port order turns every cycle, whether or not a port waits, so it has no clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port_q <= PORTS'(1);
      for (int p = 0; p < PORTS; p++) begin
        ahead_of_q[p] <= (PORTS'(1) << p) - PORTS'(1);
      end
    end else begin
      first_port_q <= first_port_next;
      for (int p = 0; p < PORTS; p++) begin
        ahead_of_q[p] <= ahead_of_next[p];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic credit_clk;
    logic [CREDIT_W-1:0] count_q;
    logic [4:1] flags_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (request[s] != '0) | credit_return[s]),
      .test_enable (test_mode),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        count_q <= CREDIT_W'(QUEUE_DEPTH);
        for (int k = 1; k <= 4; k++) begin
          flags_q[k] <= (QUEUE_DEPTH >= k);
        end
      end else begin
        count_q <= credit_next[s];
        flags_q <= at_least_next[s];
      end
    end

    assign credit_q[s] = count_q;
    assign credit_at_least_q[s] = flags_q;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (granted_count[s] == 3'(granted[s][0]) + 3'(granted[s][1]) + 3'(granted[s][2]) + 3'(granted[s][3]))
          else $error("slice %0d grant count differs from the grants", s);
        assert (credit_q[s] <= CREDIT_W'(QUEUE_DEPTH)) else $error("slice %0d credits above the queue depth", s);
        for (int k = 1; k <= 4; k++) begin
          assert (credit_at_least_q[s][k] == (credit_q[s] >= CREDIT_W'(k))) else $error("slice %0d credit flags out of step", s);
        end
        assert (!(credit_return[s] && (credit_q[s] == CREDIT_W'(QUEUE_DEPTH)))) else $error("slice %0d returned a credit it did not hold", s);
      end
    end
  end

endmodule
