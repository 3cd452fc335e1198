// Banjo-OAC testbench package

package oac_bench_pkg;

  // Word captured by the PHY model at one rising clk edge
  typedef struct {
    longint cycle;
    bit [119:0] data;
  } phy_word_t;

  // Filled by sd_link_tx, drained by the testbench
  phy_word_t phy_words [$];

  // Words captured since time zero
  longint phy_word_count = 0;

endpackage
