/* Test input of scripts/macro_power.py: the A_CLK group of a macro Liberty, in the form of the
   kit's SRAM Liberty, with the 512x64 macro's typical energies typed in (pJ a rising edge). */
library (test_ram) {
  cell (TEST_RAM) {
    pin(A_CLK)  {
      direction : input;
      clock : "true" ;
      internal_power() {
        when : "!A_MEN  & !A_WEN & !A_REN";
        rise_power("scalar"){
          values (0);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "!A_MEN  & A_WEN  & !A_REN";
        rise_power("scalar"){
          values (0.5537);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "A_MEN  & A_WEN  & !A_REN";
        rise_power("scalar"){
          values (80.0160);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "A_MEN  & A_WEN  & A_REN";
        rise_power("scalar"){
          values (91.4230);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "A_MEN  & !A_WEN & A_REN";
        rise_power("scalar"){
          values (68.8967);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "!A_MEN & !A_WEN & A_REN";
        rise_power("scalar"){
          values (0.3537);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "!A_MEN & A_WEN  & A_REN";
        rise_power("scalar"){
          values (2.1267);
        }
        fall_power("scalar"){
          values (0);
        }
      }
      internal_power() {
        when : "A_MEN  & !A_WEN & !A_REN";
        rise_power("scalar"){
          values (0);
        }
        fall_power("scalar"){
          values (0);
        }
      }
    }
  }
}
