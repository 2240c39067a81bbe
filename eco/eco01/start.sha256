c8c2c0386ad1dab3284273d64364154630b584132fd147a4bd467b09dc297f0f  kasai_msg.def
1d98f0cf6127bf9dc4a519ff75918de5b2011ae57556899d82f581cbc3d0a815  kasai_msg.gds
