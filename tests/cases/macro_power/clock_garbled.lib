/* Test input of scripts/macro_power.py: clock.lib with one condition written with ~, which the
   script does not read, so it must fail. */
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
        when : "A_MEN  & ~A_WEN & A_REN";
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
