// Testbench controls of the core PLL model
package core_pll_model_pkg;

  // Holds the model unlocked while set
  bit hold_unlocked = 0;

endpackage
