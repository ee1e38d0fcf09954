// ============================================================================
// vrf_tb_fifo.sv : first-in first-out list of bench records
// ============================================================================
// Per-port lists are objects rather than an array of queues, which one
// compiler indexes wrongly.
class vrf_tb_fifo #(type T = int);

  T items [$];

  function void push(input T item);
    items.push_back(item);
  endfunction

  function T pop();
    return items.pop_front();
  endfunction

  function T peek();
    return items[0];
  endfunction

  function int size();
    return items.size();
  endfunction

  function void clear();
    items.delete();
  endfunction

endclass
