Run,Commit,Stage reached,WNS (ps),TNS (ps),Hold WNS (ps),GR overflow,DRC,Cell area (um2),Utilization,Record
