# expect: bank 2 has no clock arrival at B_CLK, and bank 3 no setup path to B_WEN
s/ ( g_channel\\\[2\\\]\.u_update\.u_ram\.u_sram B_CLK )//
s/ ( g_channel\\\[3\\\]\.u_update\.u_ram\.u_sram B_WEN )//
