// ============================================================================
// vrf_ref_model.sv : reference model of contents, permutes and registers
// ============================================================================
`timescale 1ns/1ps

import vrf_tb_pkg::*;

class vrf_ref_model;

  bit revision_b;

  // ==========================================================================
  // Register file contents
  // ==========================================================================
  element_t    contents [REGS][ELEMS];
  int unsigned version  [REGS][ELEMS];

  // Writes that a vclk reset may still cut short, in order of acceptance
  write_record_t write_log [$];

  // Commands accepted and not yet reported done, by serial
  bit          command_open [int];
  int          next_serial;

  // ==========================================================================
  // APB registers held in the vclk domain
  // ==========================================================================
  bit          error_sticky;
  logic [3:0]  error_tag;
  longint      elements_written;

  function new();
    revision_b = 1'b0;
    for (int r = 0; r < REGS; r++) begin
      for (int i = 0; i < ELEMS; i++) begin
        contents[r][i]     = '0;
        contents[r][i].any = 1'b1;
        version[r][i]      = 0;
      end
    end
    next_serial = 0;
    clear_registers();
  endfunction

  function void clear_registers();
    error_sticky     = 1'b0;
    error_tag        = 4'd0;
    elements_written = 0;
  endfunction

  // ==========================================================================
  // Lane accesses
  // ==========================================================================
  // A read accepted at an edge sees every write accepted at an earlier edge,
  // so the bench captures reads before it applies the writes of that edge.
  function read_expect_t capture_read(input int vreg, input int element,
                                                input int accept_edge);
    read_expect_t entry;
    entry.expected    = contents[vreg][element];
    entry.key         = 13'(element_key(vreg, element));
    entry.version     = version[vreg][element];
    entry.accept_edge = accept_edge;
    return entry;
  endfunction

  // Checks read data, and settles an uncertain element from it
  function bit check_read(input read_expect_t entry, input logic [63:0] data);
    int vreg;
    int element;
    vreg    = int'(entry.key) / ELEMS;
    element = int'(entry.key) % ELEMS;
    if (!element_allows(entry.expected, data)) begin
      return 1'b0;
    end
    if (version[vreg][element] == entry.version && !element_known(vreg, element)) begin
      contents[vreg][element] = exact(data);
    end
    return 1'b1;
  endfunction

  function void set_element(input int vreg, input int element, input element_t state,
                                      input bit lane, input int stamp);
    write_record_t record;
    record.lane   = lane;
    record.stamp  = stamp;
    record.key    = 13'(element_key(vreg, element));
    record.earlier = contents[vreg][element];
    record.after  = state;
    write_log.push_back(record);
    contents[vreg][element] = state;
    version[vreg][element]  = version[vreg][element] + 1;
  endfunction

  function void lane_write(input int vreg, input int element, input logic [63:0] data,
                                     input int accept_edge);
    set_element(vreg, element, exact(data), 1'b1, accept_edge);
  endfunction

  function element_t element_state(input int vreg, input int element);
    return contents[vreg][element];
  endfunction

  function bit element_known(input int vreg, input int element);
    return !contents[vreg][element].any && contents[vreg][element].count == 3'd1;
  endfunction

  // ==========================================================================
  // Permutes
  // ==========================================================================
  // The bench never lets a lane touch a register of an unfinished command, so
  // a permute is applied whole at its acceptance edge, after the lane writes
  // of earlier edges. Commands then take effect in acceptance order, which the
  // hazard rules of the command queue guarantee.
  function int apply_command(input command_t c, input int accept_edge);
    int          serial;
    bit          zero;
    int          src;
    element_t    source_state;
    element_t    index_state;
    element_t    results [ELEMS];
    logic [63:0] index;
    int          count;

    serial      = next_serial;
    next_serial = next_serial + 1;
    command_open[serial] = 1'b1;

    if (command_error(c)) begin
      error_sticky = 1'b1;
      error_tag    = c.tag;
      return serial;
    end

    count = int'(c.vl);
    for (int i = 0; i < count; i++) begin
      src = source_of(c, i, revision_b, zero);
      if (c.op == OP_INDEXED) begin
        index_state = contents[c.vi][i];
        index       = index_state.values[0];
        if (index_state.any || index_state.count != 3'd1) begin
          results[i]     = '0;
          results[i].any = 1'b1;
          continue;
        end
        if (index >= 64'(c.vl)) begin
          zero = 1'b1;
        end
        src = int'(index[7:0]);
      end
      if (zero) begin
        results[i] = exact(64'd0);
      end else begin
        source_state = contents[c.vs][src];
        results[i]   = source_state;
      end
    end

    for (int i = 0; i < count; i++) begin
      set_element(int'(c.vd), i, results[i], 1'b0, serial);
    end

    elements_written = elements_written + count;
    return serial;
  endfunction

  function void command_done(input int serial, input int done_edge);
    if (command_open.exists(serial)) begin
      command_open.delete(serial);
    end
    prune_log(done_edge);
  endfunction

  // ==========================================================================
  // Reset of the vclk domain
  // ==========================================================================
  // Lane writes accepted within WRITE_SETTLE_CYCLES of reset entry and every
  // write of an unfinished command may or may not have reached its bank, so
  // such an element keeps every value from its last settled write on.
  function void vclk_reset(input int reset_edge);
    element_t settled [int];
    int       key;
    bit       done;

    foreach (write_log[n]) begin
      key = int'(write_log[n].key);
      if (write_log[n].lane) begin
        done = int'(write_log[n].stamp) + WRITE_SETTLE_CYCLES < reset_edge;
      end else begin
        done = !command_open.exists(int'(write_log[n].stamp));
      end
      if (done) begin
        settled[key] = write_log[n].after;
      end else begin
        if (!settled.exists(key)) begin
          settled[key] = write_log[n].earlier;
        end
        settled[key] = element_merge(settled[key], write_log[n].after);
      end
    end

    foreach (settled[k]) begin
      contents[k / ELEMS][k % ELEMS] = settled[k];
      version[k / ELEMS][k % ELEMS]  = version[k / ELEMS][k % ELEMS] + 1;
    end

    write_log.delete();
    command_open.delete();
    clear_registers();
  endfunction

  // Drops settled records from the front of the log
  function void prune_log(input int now_edge);
    bit done;
    while (write_log.size() > 0) begin
      if (write_log[0].lane) begin
        done = int'(write_log[0].stamp) + WRITE_SETTLE_CYCLES < now_edge;
      end else begin
        done = !command_open.exists(int'(write_log[0].stamp));
      end
      if (!done) begin
        break;
      end
      void'(write_log.pop_front());
    end
  endfunction

  // Elements left with more than one possible value
  function int uncertain_count();
    int count;
    count = 0;
    for (int r = 0; r < REGS; r++) begin
      for (int i = 0; i < ELEMS; i++) begin
        if (contents[r][i].count != 3'd1 || contents[r][i].any) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // APB register values
  // ==========================================================================
  function logic [31:0] error_value();
    return {24'd0, error_tag, 3'd0, error_sticky};
  endfunction

  function void clear_error();
    error_sticky = 1'b0;
  endfunction

  function logic [31:0] elements_value();
    return 32'(elements_written);
  endfunction

  // A pass moves at least one element and at most sixteen.
  function longint passes_least();
    return (elements_written + 15) / 16;
  endfunction

  function bit passes_plausible(input logic [31:0] passes);
    return longint'(passes) >= passes_least() && longint'(passes) <= elements_written;
  endfunction

endclass
