// Clock crossing between the fabric registers and the core.
// Control goes to the core by a four-phase handshake on a held bus, and is sent
// again whenever the core says it needs it, which covers a core reset of any
// length. Status, counters and errors come back by a second four-phase
// handshake that the fabric side restarts as soon as each round ends.
module hme_cdc (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        hclk,
  input  logic        fab_rst,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_filter,
  output logic        cfg_lookup,

  input  logic [2:0]  ev_insert,
  input  logic [2:0]  ev_flat,
  input  logic        ev_request,
  input  logic        ev_verified,
  input  logic        ev_ctu,
  input  logic        ev_match,
  input  logic        err_frame,
  input  logic        err_extra,
  input  logic        err_skip,
  input  logic        err_stale,
  input  logic        err_orphan,
  input  logic        err_timeout,
  input  logic        core_busy,

  input  logic [2:0]  ctrl_value,
  input  logic        ctrl_send,
  output logic        ctrl_pending,

  output logic        stat_core_ready,
  output logic        stat_core_busy,
  output logic [5:0]  err_set,
  output logic [31:0] cnt_ctus,
  output logic [31:0] cnt_inserts,
  output logic [31:0] cnt_flats,
  output logic [31:0] cnt_requests,
  output logic [31:0] cnt_verified,
  output logic [31:0] cnt_matches
);

  // Fabric side state
  logic        flush_request;
  logic        flush_echo;
  logic        control_request;
  logic        control_ack_fabric;
  logic        control_needed_fabric;
  logic        send_wanted;
  logic        control_start;
  logic [2:0]  control_bus;
  logic        status_request;
  logic        status_ack_fabric;
  logic        status_start;
  logic        status_copy;
  logic        copies_valid;
  logic        err_pulse;
  logic [5:0]  err_copy;
  logic        ready_copy;
  logic        busy_copy;
  logic [31:0] ctus_copy;
  logic [31:0] inserts_copy;
  logic [31:0] flats_copy;
  logic [31:0] requests_copy;
  logic [31:0] verified_copy;
  logic [31:0] matches_copy;

  // Core side state
  logic        flush_core;
  logic        control_request_core;
  logic        control_ack;
  logic        control_capture;
  logic        control_needed;
  logic        fabric_flushed;
  logic        enable_held;
  logic        filter_held;
  logic        lookup_held;
  logic        status_request_core;
  logic        status_ack;
  logic        status_capture;
  logic [2:0]  insert_event;
  logic [2:0]  flat_event;
  logic        request_event;
  logic        verified_event;
  logic        ctu_event;
  logic        match_event;
  logic [5:0]  err_event;
  logic [5:0]  err_sticky;
  logic [31:0] ctus_count;
  logic [31:0] inserts_count;
  logic [31:0] flats_count;
  logic [31:0] requests_count;
  logic [31:0] verified_count;
  logic [31:0] matches_count;
  logic [5:0]  err_bus;
  logic        ready_bus;
  logic        busy_bus;
  logic [31:0] ctus_bus;
  logic [31:0] inserts_bus;
  logic [31:0] flats_bus;
  logic [31:0] requests_bus;
  logic [31:0] verified_bus;
  logic [31:0] matches_bus;

  // Synchronizers into clk
  hme_sync u_flush_sync (
    .clk (clk),
    .d   (flush_request),
    .q   (flush_core)
  );

  hme_sync u_control_request_sync (
    .clk (clk),
    .d   (control_request),
    .q   (control_request_core)
  );

  hme_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_core)
  );

  // Synchronizers into hclk
  hme_sync u_flush_echo_sync (
    .clk (hclk),
    .d   (flush_core),
    .q   (flush_echo)
  );

  hme_sync u_control_ack_sync (
    .clk (hclk),
    .d   (control_ack),
    .q   (control_ack_fabric)
  );

  hme_sync u_control_needed_sync (
    .clk (hclk),
    .d   (control_needed),
    .q   (control_needed_fabric)
  );

  hme_sync u_status_ack_sync (
    .clk (hclk),
    .d   (status_ack),
    .q   (status_ack_fabric)
  );

  // Fabric reset flush
  // A fabric reset can drop a request that the core has not seen yet. Both
  // handshakes stay idle until the flush flag has been to the core and back,
  // so no late capture or acknowledge of the old request is still on its way.
  // This relies on hclk being the slower clock.
  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      flush_request <= 1'b1;
    end else if (flush_echo) begin
      flush_request <= 1'b0;
    end
  end

  // Control transfer, fabric side
  assign control_start = !flush_request & !flush_echo & !control_request & !control_ack_fabric
                       & (send_wanted | control_needed_fabric);

  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      control_request <= 1'b0;
      send_wanted <= 1'b0;
    end else begin
      if (control_start) begin
        control_request <= 1'b1;
      end else if (control_ack_fabric) begin
        control_request <= 1'b0;
      end
      send_wanted <= !control_start & (send_wanted | ctrl_send);
    end
  end

  always_ff @(posedge hclk) begin
    if (control_start) begin
      control_bus <= ctrl_value;
    end
  end

  assign ctrl_pending = send_wanted | control_request;

  // Control transfer, core side
  // The acknowledge is the synchronized request delayed by one cycle and has
  // no reset. A core reset then never cuts a handshake short, and a capture
  // that falls inside the reset is repeated because control stays needed.
  always_ff @(posedge clk) begin
    control_ack <= control_request_core;
  end

  assign control_capture = control_request_core & !control_ack;

  always_ff @(posedge clk) begin
    if (control_capture) begin
      enable_held <= control_bus[0];
      filter_held <= control_bus[1];
      lookup_held <= control_bus[2];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      control_needed <= 1'b1;
    end else if (control_capture) begin
      control_needed <= 1'b0;
    end
  end

  // A fabric reset drops ENABLE in the core as soon as its flush arrives,
  // however long the reset lasts, since the reset value of CTRL can only be
  // sent after it. The CTU in progress keeps the control that it took.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fabric_flushed <= 1'b0;
    end else if (flush_core) begin
      fabric_flushed <= 1'b1;
    end else if (control_capture) begin
      fabric_flushed <= 1'b0;
    end
  end

  assign cfg_valid = !control_needed;
  assign cfg_enable = enable_held & cfg_valid & !fabric_flushed;
  assign cfg_filter = filter_held & cfg_valid;
  assign cfg_lookup = lookup_held & cfg_valid;

  // Core events
  always_ff @(posedge clk) begin
    insert_event <= ev_insert;
    flat_event <= ev_flat;
    request_event <= ev_request;
    verified_event <= ev_verified;
    ctu_event <= ev_ctu;
    match_event <= ev_match;
    err_event <= {err_timeout, err_orphan, err_stale, err_skip, err_extra, err_frame};
  end

  // Core counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctus_count <= 32'd0;
      inserts_count <= 32'd0;
      flats_count <= 32'd0;
      requests_count <= 32'd0;
      verified_count <= 32'd0;
      matches_count <= 32'd0;
    end else begin
      ctus_count <= ctus_count + {31'd0, ctu_event};
      inserts_count <= inserts_count + {29'd0, insert_event};
      flats_count <= flats_count + {29'd0, flat_event};
      requests_count <= requests_count + {31'd0, request_event};
      verified_count <= verified_count + {31'd0, verified_event};
      matches_count <= matches_count + {31'd0, match_event};
    end
  end

  // Sticky errors, moved into the bus at each capture
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_sticky <= 6'd0;
    end else begin
      err_sticky <= (status_capture ? 6'd0 : err_sticky) | err_event;
    end
  end

  // Status snapshot, core side
  always_ff @(posedge clk) begin
    status_ack <= status_request_core;
  end

  assign status_capture = status_request_core & !status_ack;

  always_ff @(posedge clk) begin
    if (status_capture) begin
      err_bus <= err_sticky;
      ready_bus <= cfg_valid;
      busy_bus <= core_busy;
      ctus_bus <= ctus_count;
      inserts_bus <= inserts_count;
      flats_bus <= flats_count;
      requests_bus <= requests_count;
      verified_bus <= verified_count;
      matches_bus <= matches_count;
    end
  end

  // Status snapshot, fabric side
  assign status_start = !flush_request & !flush_echo & !status_request & !status_ack_fabric;
  assign status_copy = status_request & status_ack_fabric;

  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      status_request <= 1'b0;
      copies_valid <= 1'b0;
      err_pulse <= 1'b0;
    end else begin
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_ack_fabric) begin
        status_request <= 1'b0;
      end
      copies_valid <= copies_valid | status_copy;
      err_pulse <= status_copy;
    end
  end

  always_ff @(posedge hclk) begin
    if (status_copy) begin
      err_copy <= err_bus;
      ready_copy <= ready_bus;
      busy_copy <= busy_bus;
      ctus_copy <= ctus_bus;
      inserts_copy <= inserts_bus;
      flats_copy <= flats_bus;
      requests_copy <= requests_bus;
      verified_copy <= verified_bus;
      matches_copy <= matches_bus;
    end
  end

  // Copies read 0 after a fabric reset until the first round lands.
  assign err_set = err_copy & {6{err_pulse}};
  assign stat_core_ready = ready_copy & copies_valid;
  assign stat_core_busy = busy_copy & copies_valid;
  assign cnt_ctus = ctus_copy & {32{copies_valid}};
  assign cnt_inserts = inserts_copy & {32{copies_valid}};
  assign cnt_flats = flats_copy & {32{copies_valid}};
  assign cnt_requests = requests_copy & {32{copies_valid}};
  assign cnt_verified = verified_copy & {32{copies_valid}};
  assign cnt_matches = matches_copy & {32{copies_valid}};

endmodule
