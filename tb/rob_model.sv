package rob_model_pkg;

  typedef enum int {
    ACCEPTED,
    DUPLICATE,
    STALE,
    WAITING,
    DISABLED,
    UNIMPLEMENTED
  } outcome_t;

  // descriptor tag: domain and sequence in the top bits, so every egress word names its owner
  function automatic bit [63:0] make_descriptor(int domain, bit [5:0] number);
    bit [63:0] word;

    word[63:55] = domain[8:0];
    word[54:49] = number;
    word[48:32] = 17'($urandom);
    word[31:0] = $urandom;
    return word;
  endfunction

  function automatic int descriptor_domain(bit [63:0] word);
    return int'(word[63:55]);
  endfunction

  function automatic bit [79:0] make_completion(int domain, bit [5:0] number, bit [63:0] word);
    bit [79:0] completion;

    completion[63:0] = word;
    completion[69:64] = number;
    completion[78:70] = domain[8:0];
    completion[79] = ^completion[78:0];
    return completion;
  endfunction

  class rob_model;
    int domains;

    bit        enable   [512];
    bit [5:0]  expected [512];
    bit [7:0]  held     [512];
    bit [63:0] slot     [512][8];

    // released by the model and not yet seen at egress
    bit [63:0] due      [512][$];

    // may still leave after a disable or a march, in this order, or be lost
    bit [63:0] maybe    [512][$];

    int unsigned retired [512];

    int unsigned accept_count    [4];
    int unsigned release_count   [4];
    int unsigned duplicate_count [4];
    int unsigned stale_count     [4];
    int unsigned disabled_count  [4];
    int unsigned unimpl_count    [4];
    bit [3:0]    sticky          [4];
    bit          waiting         [4];
    bit [5:0]    wait_sequence   [4];
    bit [6:0]    wait_local      [4];

    int unsigned parity_count [8];
    bit [7:0]    parity_sticky;
    int unsigned egress_count [2];

    string last_error;

    function new(int implemented = 128);
      domains = implemented;
      reset();
    endfunction

    function int slice_of(int domain);
      return domain & 3;
    endfunction

    function int local_of(int domain);
      return domain >> 2;
    endfunction

    function int port_of(int domain);
      return (domain & 3) >> 1;
    endfunction

    function void reset();
      for (int domain = 0; domain < 512; domain++) begin
        enable[domain] = (local_of(domain) < domains);
        expected[domain] = 0;
        held[domain] = 0;
        due[domain].delete();
        maybe[domain].delete();
        retired[domain] = 0;
      end
      for (int slice = 0; slice < 4; slice++) begin
        accept_count[slice] = 0;
        release_count[slice] = 0;
        duplicate_count[slice] = 0;
        stale_count[slice] = 0;
        disabled_count[slice] = 0;
        unimpl_count[slice] = 0;
        sticky[slice] = 0;
        waiting[slice] = 0;
        wait_sequence[slice] = 0;
        wait_local[slice] = 0;
      end
      for (int port = 0; port < 8; port++)
        parity_count[port] = 0;
      parity_sticky = 0;
      egress_count[0] = 0;
      egress_count[1] = 0;
    endfunction

    function bit [5:0] offset_of(int domain, bit [5:0] number);
      return number - expected[domain];
    endfunction

    // window check, as the slice does it once the completion reaches the head of its input
    function outcome_t complete(int domain, bit [5:0] number, bit [63:0] word);
      int slice;
      bit [5:0] offset;
      int index;

      slice = slice_of(domain);
      if (local_of(domain) >= domains) begin
        unimpl_count[slice]++;
        sticky[slice][2] = 1;
        return UNIMPLEMENTED;
      end
      if (!enable[domain]) begin
        disabled_count[slice]++;
        return DISABLED;
      end
      offset = offset_of(domain, number);
      if (offset >= 56) begin
        stale_count[slice]++;
        sticky[slice][1] = 1;
        return STALE;
      end
      if (offset >= 8) begin
        if (!waiting[slice]) begin
          waiting[slice] = 1;
          sticky[slice][3] = 1;
          wait_sequence[slice] = number;
          wait_local[slice] = 7'(local_of(domain));
        end
        return WAITING;
      end
      index = number % 8;
      if (held[domain][index]) begin
        duplicate_count[slice]++;
        sticky[slice][0] = 1;
        return DUPLICATE;
      end
      held[domain][index] = 1;
      slot[domain][index] = word;
      accept_count[slice]++;
      drain(domain);
      return ACCEPTED;
    endfunction

    // the waiting completion leaves the input because its domain was disabled
    function void discard_waiting(int slice);
      waiting[slice] = 0;
      disabled_count[slice]++;
    endfunction

    function void drain(int domain);
      int index;

      while (enable[domain] && held[domain][expected[domain] % 8]) begin
        index = expected[domain] % 8;
        held[domain][index] = 0;
        due[domain].push_back(slot[domain][index]);
        release_count[slice_of(domain)]++;
        expected[domain]++;
      end
    endfunction

    function void parity_error(int port);
      parity_count[port]++;
      parity_sticky[port] = 1;
    endfunction

    // enable change through either register; load is used only on a 0 to 1 change
    function void set_enable(int domain, bit value, bit [5:0] load);
      if (local_of(domain) >= domains)
        return;
      if (!value) begin
        held[domain] = 0;
        enable[domain] = 0;
        return;
      end
      if (!enable[domain]) begin
        enable[domain] = 1;
        expected[domain] = load;
      end
    endfunction

    // descriptors that the model released but the design may not yet have granted
    function void release_uncertain(int domain);
      for (int index = 0; index < due[domain].size(); index++)
        maybe[domain].push_back(due[domain][index]);
      due[domain].delete();
    endfunction

    // march: windows, pipelines and FIFOs are emptied
    function void march();
      for (int domain = 0; domain < 512; domain++) begin
        held[domain] = 0;
        due[domain].delete();
        maybe[domain].delete();
      end
    endfunction

    function int outstanding();
      int total;

      total = 0;
      for (int domain = 0; domain < 512; domain++)
        total += due[domain].size();
      return total;
    endfunction

    function int outstanding_port(int port);
      int total;

      total = 0;
      for (int domain = 0; domain < 512; domain++)
        if (port_of(domain) == port)
          total += due[domain].size();
      return total;
    endfunction

    function void forget_uncertain();
      for (int domain = 0; domain < 512; domain++)
        maybe[domain].delete();
    endfunction

    // scoreboard: one descriptor seen at an egress port
    function bit egress(int port, bit [63:0] word);
      int domain;

      domain = descriptor_domain(word);
      if (port_of(domain) != port) begin
        last_error = $sformatf("descriptor %h of domain %0d left on port %0d", word, domain, port);
        return 0;
      end
      if (maybe[domain].size() > 0) begin
        if (maybe[domain][0] == word) begin
          void'(maybe[domain].pop_front());
          egress_count[port]++;
          return 1;
        end
        maybe[domain].delete();
      end
      if (due[domain].size() > 0 && due[domain][0] == word) begin
        void'(due[domain].pop_front());
        retired[domain]++;
        egress_count[port]++;
        return 1;
      end
      for (int index = 0; index < due[domain].size(); index++)
        if (due[domain][index] == word) begin
          last_error = $sformatf("descriptor %h of domain %0d left ahead of %0d older ones", word, domain, index);
          return 0;
        end
      if (due[domain].size() > 0)
        last_error = $sformatf("unexpected descriptor %h on port %0d, domain %0d expects %h", word, port, domain, due[domain][0]);
      else
        last_error = $sformatf("unexpected descriptor %h on port %0d, domain %0d has nothing due", word, port, domain);
      return 0;
    endfunction

  endclass

endpackage
