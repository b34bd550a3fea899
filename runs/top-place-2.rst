top-place-2: register reset bound shorter than its own input budget
===================================================================

The same top after a change to the functional-mode constraints gave one
failing endpoint:

::

   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_register_reset.u_sync.stage1$_DFF_P_
                          1800.00 1800.00 ^ input external delay
                           813.80  813.80   max_delay
                                -1032.68   slack (VIOLATED)

The register port's budget puts 1.8 ns of outside delay on every ``reg_*``
input, ``reg_rst_n`` included, while the bound on the asynchronous reset pins
was one ``clk`` period for both.
The bound of each reset pin is now one period of its own synchronizer's clock
(813.8 ps for ``rst_n``, 4 ns for ``reg_rst_n``, 5 ns for both in shift mode),
counted from the edge at which the outside drives the pin.
The top's placement is to be run again on the corrected constraints; until
then top-place-1 holds the top's figures.
