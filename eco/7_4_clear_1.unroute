g_link\[0\].u_link_tx.slot_data\[0\]\[219\]$_DFFE_PP_/SE
