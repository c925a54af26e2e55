VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 1080 ) N ;
    - _001_ AND2x2_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - _002_ TIEHIx1_ASAP7_75t_L + PLACED ( 3500 2160 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8000 10800 ) N ;
    - clkbuf_0_hclk BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 9000 10800 ) N ;
    - clkbuf_0_u_shell_table_u_primitive_gate_u_icg_gclk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6000 8640 ) N ;
    - clock_u_memory_u_macro BUFx4_ASAP7_75t_L + PLACED ( 12000 10800 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1000 4320 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 4320 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3000 4320 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4000 4320 ) N ;
    - hold6 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5000 4320 ) N ;
    - hold7 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6000 4320 ) N ;
    - hold8 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6500 4320 ) N ;
    - u_core.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 7000 6480 ) N ;
    - u_memory.u_macro fakeram_256x64 + FIXED ( 12000 12000 ) N ;
    - u_shell_table.primitives\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 6480 ) N ;
    - u_shell_table.primitives\[1\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 6480 ) N ;
    - u_shell_table.shells\[0\]\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_L + PLACED ( 4000 6480 ) N ;
    - u_shell_table.u_primitive_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 5000 8640 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 5500 6480 ) N ;
    - _003_ INVx1_ASAP7_75t_L + PLACED ( 5800 6480 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 19958 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 19958 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4320 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2160 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 4320 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 2160 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 24 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 8000 19958 ) ( * 10800 )
      NEW M4 ( 8000 10800 ) VIA45 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_shell_table.u_primitive_gate.u_icg CLK ) ( u_shell_table.shells\[0\]\[0\]$_DFF_P_ CLK )
      ( clock_u_memory_u_macro A ) + USE CLOCK ;
    - clknet_memory ( clock_u_memory_u_macro Y ) ( u_memory.u_macro clk ) + USE CLOCK ;
    - u_shell_table.u_primitive_gate.gclk ( u_shell_table.u_primitive_gate.u_icg GCLK )
      ( clkbuf_0_u_shell_table_u_primitive_gate_u_icg_gclk A ) + USE CLOCK ;
    - clknet_0_u_shell_table_u_primitive_gate_u_icg_gclk ( clkbuf_0_u_shell_table_u_primitive_gate_u_icg_gclk Y )
      ( u_shell_table.primitives\[0\]\[0\]$_DFF_P_ CLK ) ( u_shell_table.primitives\[1\]\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK ;
    - clknet_0_hclk ( clkbuf_0_hclk Y ) ( u_core.count\[0\]$_DFF_P_ CLK ) ( scan_lockup_0 CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( hold1 A ) + USE SIGNAL ;
    - _010_ ( hold1 Y ) ( u_shell_table.primitives\[0\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _011_ ( u_shell_table.primitives\[0\]\[0\]$_DFF_P_ QN ) ( hold3 A ) ( u_shell_table.primitives\[1\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _012_ ( hold3 Y ) ( u_shell_table.primitives\[1\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _013_ ( u_shell_table.primitives\[1\]\[0\]$_DFF_P_ QN ) ( u_shell_table.shells\[0\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _014_ ( u_shell_table.shells\[0\]\[0\]$_DFF_P_ QN ) ( hold4 A ) ( _001_ B ) + USE SIGNAL ;
    - _015_ ( hold4 Y ) ( hold5 A ) + USE SIGNAL ;
    - _016_ ( hold5 Y ) ( u_core.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _017_ ( u_core.count\[0\]$_DFF_P_ QN ) ( scan_lockup_0 D ) ( hold6 A ) + USE SIGNAL ;
    - scan_out ( hold6 Y ) ( PIN scan_out ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( _001_ A ) + USE SIGNAL ;
    - _018_ ( _001_ Y ) ( hold7 A ) ( PIN data_out ) + USE SIGNAL ;
    - _019_ ( hold7 Y ) ( u_shell_table.shells\[0\]\[0\]$_DFF_P_ D ) ( u_core.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _020_ ( _002_ H ) ( u_shell_table.u_primitive_gate.u_icg ENA ) ( u_shell_table.primitives\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _021_ ( scan_lockup_0 Q ) ( _003_ A ) + USE SIGNAL ;
    - _022_ ( _003_ Y ) ( hold8 A ) + USE SIGNAL ;
    - _023_ ( hold8 Y ) ( u_shell_table.primitives\[0\]\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
