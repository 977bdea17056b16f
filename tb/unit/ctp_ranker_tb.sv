// ============================================================================
// ctp_ranker_tb.sv  Unit testbench of the hot region ranker
// ============================================================================

module ctp_ranker_tb #(
  parameter int ENTRIES = 32
);

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Ranker
  // ==========================================================================

  logic        update_valid = 1'b0;
  logic [30:0] update_region = 31'd0;
  logic [7:0]  update_count = 8'd0;
  logic        age_pass = 1'b0;
  logic [7:0]  threshold = 8'd16;
  logic        hot_valid;
  logic [30:0] hot_region;
  logic        hot_ready = 1'b0;

  ctp_ranker #(
    .ENTRIES (ENTRIES)
  ) u_ranker (
    .clk               (clk),
    .rst_n             (rst_n),
    .update_valid      (update_valid),
    .update_region     (update_region),
    .update_count      (update_count),
    .age_pass          (age_pass),
    .cfg_hot_threshold (threshold),
    .hot_valid         (hot_valid),
    .hot_region        (hot_region),
    .hot_ready         (hot_ready)
  );

  // ==========================================================================
  // Reference list
  // ==========================================================================

  typedef struct {
    logic [30:0] region;
    logic [7:0]  count;
    logic        issued;
  } entry_t;

  entry_t list [$];
  int     errors = 0;
  int     moves = 0;
  int     fires = 0;
  int     ages = 0;

  function automatic void model_update(input logic [30:0] region, input logic [7:0] count);
    automatic logic issued = 1'b0;
    automatic int   place = 0;
    automatic int   found [$] = list.find_first_index(e) with (e.region == region);
    if (found.size() != 0) begin
      issued = list[found[0]].issued;
      list.delete(found[0]);
    end
    foreach (list[i]) begin
      if (list[i].count >= count) begin
        place++;
      end
    end
    if (place < ENTRIES) begin
      list.insert(place, '{region, count, issued});
    end
    while (list.size() > ENTRIES) begin
      void'(list.pop_back());
    end
    foreach (list[i]) begin
      if (i >= 4) begin
        list[i].issued = 1'b0;
      end
    end
  endfunction

  function automatic int model_hot();
    for (int k = 0; k < 4 && k < list.size(); k++) begin
      if (!list[k].issued && list[k].count >= threshold) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic compare();
    for (int j = 0; j < ENTRIES; j++) begin
      if (j < list.size()) begin
        if (!u_ranker.entry_valid[j] || u_ranker.entry_region[j] !== list[j].region ||
            u_ranker.entry_count[j] !== list[j].count ||
            (j < 4 && u_ranker.entry_issued[j] !== list[j].issued)) begin
          $error("position %0d: %b %h %0d, expected %h %0d issued %b", j, u_ranker.entry_valid[j],
                 u_ranker.entry_region[j], u_ranker.entry_count[j], list[j].region, list[j].count,
                 list[j].issued);
          errors++;
        end
      end else if (u_ranker.entry_valid[j]) begin
        $error("position %0d valid beyond the %0d listed", j, list.size());
        errors++;
      end
    end
  endtask

  // State is compared after each edge, then the events of the next edge
  // are applied to the list.
  always @(negedge clk) begin
    if (rst_n) begin
      compare();
      if (u_ranker.move_valid) begin
        model_update(u_ranker.move_region, u_ranker.move_count);
        moves++;
      end
      if (u_ranker.age_apply) begin
        foreach (list[i]) begin
          list[i].count  = list[i].count >> 1;
          list[i].issued = 1'b0;
        end
        ages++;
      end
      if (hot_valid && hot_ready) begin
        automatic int k = model_hot();
        if (k < 0 || hot_region !== list[k].region) begin
          $error("hot region %h, expected position %0d", hot_region, k);
          errors++;
        end else begin
          list[k].issued = 1'b1;
        end
        fires++;
      end else if (!u_ranker.move_valid && !u_ranker.age_apply && hot_valid != (model_hot() >= 0)) begin
        $error("hot_valid %b, expected %b", hot_valid, model_hot() >= 0);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [7:0] counts [64];

  task automatic send(input int index);
    automatic int choice = $urandom_range(0, 19);
    if (choice == 0) begin
      counts[index] = 8'($urandom_range(1, 255));
    end else if (choice == 1) begin
      counts[index] = counts[index] >> 1;
    end else if (counts[index] != 8'hff) begin
      counts[index] = counts[index] + 8'd1;
    end
    @(negedge clk);
    update_valid  = 1'b1;
    update_region = 31'h1234_0000 + 31'(index * 977);
    update_count  = counts[index];
    @(negedge clk);
    update_valid  = 1'b0;
    repeat ($urandom_range(2, 5)) @(negedge clk);
  endtask

  initial begin
    for (int i = 0; i < 64; i++) begin
      counts[i] = 8'd0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 40; round++) begin
      threshold = 8'($urandom_range(4, 40));
      for (int i = 0; i < 400; i++) begin
        hot_ready = ($urandom_range(0, 3) == 0);
        send($urandom_range(0, ENTRIES + 12));
        if ($urandom_range(0, 99) == 0) begin
          age_pass = 1'b1;
          @(negedge clk);
          age_pass = 1'b0;
          for (int k = 0; k < 64; k++) begin
            counts[k] = counts[k] >> 1;
          end
        end
      end
    end

    repeat (10) @(negedge clk);
    $display("ENTRIES %0d: moves %0d, hot regions %0d, agings %0d, listed %0d", ENTRIES, moves, fires, ages,
             list.size());
    if (errors == 0 && fires > 100 && ages > 50) begin
      $display("PASS ctp_ranker_tb");
    end else begin
      $display("FAIL ctp_ranker_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
