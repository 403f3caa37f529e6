  // LIMITS
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int PAGE_LINES = 4096;
  localparam int SCRIPT_LINES = 4096;
  localparam int WORKING_PAGES = 16;
  localparam int FOLD_LINES = 256;
  localparam int QUIET_CYCLES = 1000;        // region with no miss or fill for this long only hits
  localparam int LOST_REQUEST_CYCLES = 20000;
  localparam int INV_DONE_LIMIT = 1200;
  localparam int INIT_MIN = 576;
  localparam int INIT_MAX = 601;
  localparam int REG_EDGE_LIMIT = 7;         // six edges after the block samples the change, seen at the next falling edge
  localparam int MAX_ERRORS = 20;

  // TYPES
  typedef struct packed {
    logic bad_size;                          // the walker answers with size 3
    logic fault;
    logic [1:0] perm;
    logic [35:0] ppn;
    logic [1:0] size;
  } translation_t;

  typedef struct packed {
    logic fault;
    logic [1:0] perm;
    logic [1:0] size;
    logic [35:0] ppn;
  } answer_t;

  typedef struct packed {
    logic [7:0] ctx;
    logic [48:0] va;
  } lookup_t;

  typedef struct {
    int port;
    logic [14:0] id;
    logic [7:0] ctx;
    logic [48:0] va;
    longint accepted;
    longint number;
    int page;
    int slice;
    logic [35:0] region;
    bit ordered;
  } request_t;

  typedef struct {
    logic [7:0] tag;
    logic [7:0] ctx;
    logic [36:0] vpn;
    translation_t value;
    longint due;
    bit real_walk;
    bit released;                            // answered even while the walker holds the rest
  } walk_t;

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] ctx;
    logic [36:0] vpn;
  } invalidate_t;

  // RUN CONTROL
  string test_name;
  int seed;
  longint cycle;
  int error_count;
  bit bench_done;

  // RANDOM NUMBERS
  // A generator of our own keeps runs alike in every simulator and from any start state.
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic logic [2:0] slice_for(logic [7:0] ctx, logic [36:0] vpn);
    return slice_of(vpn, ctx);
  endfunction

  function automatic logic [35:0] region_key(logic [7:0] ctx, logic [36:0] vpn);
    return {ctx, vpn[36:9]};
  endfunction
