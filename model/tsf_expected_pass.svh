// One expected segment report
class tsf_expected_pass;
  int xing;
  bit [SEG_OUT_BITS-1:0] slots;
  bit uncertain;
  longint created;
  longint deadline;
endclass
