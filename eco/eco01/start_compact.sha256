8959cef6d296348ddfcb13d470ffe78b95ed1ea1a3c3e8748ff054547a70b64c  kasai_msg.def
ff4ec82a4798e5714643673b16015c03c43ce6d9af04dcf2292badb8d05b7175  kasai_msg.gds
