# expect: scan chain 3 ends on the synchronizer flop u_req_sync.stage1
s/u_chain3_last/u_req_sync.stage1/g
