// -----------------------------------------------------------------------------
// read_pipeline_invariant.sv : grant parity of the estimator's read pipeline
// -----------------------------------------------------------------------------
module read_pipeline_invariant
  import rlm_pkg::*;
(
  input  logic             started,
  input  logic             valid_address,
  input  logic             valid_data,
  input  logic             valid_input,
  input  logic             valid_partial,
  input  logic             valid_product,
  input  logic             valid_sum,
  input  logic             valid_total,
  input  logic [10:0]      tag_address,
  input  logic [10:0]      tag_data,
  input  logic [10:0]      tag_input,
  input  logic [10:0]      tag_partial,
  input  logic [10:0]      tag_product,
  input  logic [10:0]      tag_sum,
  input  logic             total_group,
  input  logic             total_parity,
  input  logic [1:0]       grid_parity,
  input  logic [RUN_W-1:0] runs_left,
  input  logic             grid_group,
  input  logic             next_valid,
  input  logic             next_group,
  input  logic             next_parity,
  input  logic             next_last_run,
  input  logic [1:0]       read_en,
  input  logic [10:0]      read_tag,
  input  logic             read_last_of_run,
  input  logic             run_last_run,
  input  logic             grant_valid,
  input  logic             grant_group,
  input  logic [1:0]       pending,
  input  logic [1:0]       active,
  input  logic [1:0]       request_previous
);

  logic       read_valid;
  logic [8:0] stale;
  logic [1:0] in_fetch;
  logic [1:0] in_next;
  logic [1:0] in_read;
  logic [1:0] in_address;
  logic [1:0] in_data;
  logic [1:0] in_input;
  logic [1:0] in_partial;
  logic [1:0] in_product;
  logic [1:0] in_sum;

  assign read_valid = |read_en;

  // Entries of an earlier grant
  assign stale[0] = next_valid    && (next_parity    != grid_parity[next_group]);
  assign stale[1] = read_valid    && (read_tag[9]    != grid_parity[read_tag[10]]);
  assign stale[2] = valid_address && (tag_address[9] != grid_parity[tag_address[10]]);
  assign stale[3] = valid_data    && (tag_data[9]    != grid_parity[tag_data[10]]);
  assign stale[4] = valid_input   && (tag_input[9]   != grid_parity[tag_input[10]]);
  assign stale[5] = valid_partial && (tag_partial[9] != grid_parity[tag_partial[10]]);
  assign stale[6] = valid_product && (tag_product[9] != grid_parity[tag_product[10]]);
  assign stale[7] = valid_sum     && (tag_sum[9]     != grid_parity[tag_sum[10]]);
  assign stale[8] = valid_total   && (total_parity   != grid_parity[total_group]);

  // Entries of each group
  for (genvar group = 0; group < 2; group++) begin : g_entries
    assign in_fetch[group]   = (runs_left != '0) && (grid_group == group);
    assign in_next[group]    = next_valid && (next_group == group);
    assign in_read[group]    = read_valid && (read_tag[10] == group);
    assign in_address[group] = valid_address && (tag_address[10] == group);
    assign in_data[group]    = valid_data && (tag_data[10] == group);
    assign in_input[group]   = valid_input && (tag_input[10] == group);
    assign in_partial[group] = valid_partial && (tag_partial[10] == group);
    assign in_product[group] = valid_product && (tag_product[10] == group);
    assign in_sum[group]     = valid_sum && (tag_sum[10] == group);
  end

  // A group's parity turns only when its next grid is granted, and the
  // conditions below show that by then nothing of its earlier grid is left
  // before the total stage. Together they are inductive in one step, so no
  // search for further lemmas is needed.
  always_comb begin
    if (started) begin
      pipeline_parity     : assert (stale == '0);
      pipeline_last_read  : assert (!read_tag[0] || (run_last_run && read_last_of_run));
      pipeline_grant_runs : assert (!grant_valid || (runs_left == '0));
      pipeline_grant      : assert (!grant_valid || (active[grant_group] && !pending[grant_group]));
    end
  end

  // Tag bit 0 marks the last read of a grid, and run_last_run the reads of
  // its last run.
  for (genvar group = 0; group < 2; group++) begin : g_group
    always_comb begin
      if (started) begin
        occasion_state   : assert (!(pending[group] && active[group]));
        occasion_request : assert (!(pending[group] || active[group]) || request_previous[group]);

        // Group empty up to a stage
        empty_at_grant :
        assert (!(grant_valid && (grant_group == group))
                || !(in_next[group] || in_read[group] || in_address[group] || in_data[group]
                     || in_input[group] || in_partial[group] || in_product[group] || in_sum[group]));
        empty_when_pending :
        assert (!pending[group]
                || !(in_fetch[group] || in_next[group] || in_read[group] || in_address[group]
                     || in_data[group] || in_input[group] || in_partial[group] || in_product[group]));
        empty_when_released :
        assert (request_previous[group]
                || !(in_fetch[group] || in_next[group] || in_read[group] || in_address[group]
                     || in_data[group] || in_input[group] || in_partial[group]));
        empty_when_idle :
        assert (pending[group] || active[group]
                || !(in_fetch[group] || in_next[group] || in_read[group] || in_address[group]
                     || in_data[group] || in_input[group]));

        // Nothing of a group behind the last run or read of its grid
        behind_next :
        assert (!(in_next[group] && next_last_run) || !in_fetch[group]);
        behind_read :
        assert (!(in_read[group] && run_last_run) || !(in_fetch[group] || in_next[group]));
        behind_address :
        assert (!(in_address[group] && tag_address[0])
                || !(in_fetch[group] || in_next[group] || in_read[group]));
        behind_data :
        assert (!(in_data[group] && tag_data[0])
                || !(in_fetch[group] || in_next[group] || in_read[group] || in_address[group]));
        behind_input :
        assert (!(in_input[group] && tag_input[0])
                || !(in_fetch[group] || in_next[group] || in_read[group] || in_address[group]
                     || in_data[group]));
      end
    end
  end

endmodule
